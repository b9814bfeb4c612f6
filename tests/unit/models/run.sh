#!/usr/bin/env bash
# ============================================================================
# run.sh  DP16KD model checks against a reference memory
# ============================================================================
# Prints one PASS or FAIL line per check and "N passed, N failed" last.
# Exits non-zero when any check fails or cannot run. MODEL overrides the
# model file, BUILD the result folder and JOBS the simulations run at once
# (3).

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
model=${MODEL:-$root/sim/cells_bram.v}
build=${BUILD:-$root/build/models/unit}
jobs=${JOBS:-3}
mkdir -p "$build"
rm -rf "$build"/*.log "$build"/*.vvp "$build"/plant_*

passed=0
failed=0

result() {
    if [ "$2" = pass ]; then
        echo "PASS $1"
        passed=$((passed + 1))
    else
        echo "FAIL $1"
        failed=$((failed + 1))
    fi
}

throttle() {
    while (( $(jobs -rp | wc -l) >= jobs )); do
        wait -n
    done
}

# simulate MODEL WIDTH_A WIDTH_B MODE LOG: builds and runs the testbench
simulate() {
    local file=$1 width_a=$2 width_b=$3 mode=$4 log=$5
    if iverilog -g2005 -Wall -Wno-timescale -s tb_dp16kd -o "${log%.log}.vvp" \
           -P tb_dp16kd.WIDTH_A="$width_a" -P tb_dp16kd.WIDTH_B="$width_b" -P tb_dp16kd.MODE="\"$mode\"" \
           "$here/tb_dp16kd.v" "$file" > "$log" 2>&1; then
        timeout 120 vvp -n "${log%.log}.vvp" >> "$log" 2>&1
    fi
}

# lint MODEL WIDTH_A WIDTH_B LOG
lint() {
    verilator --lint-only -Wall --language 1364-2005 --top-module DP16KD \
        -GDATA_WIDTH_A="$2" -GDATA_WIDTH_B="$3" "$1" > "$4" 2>&1
}

for tool in iverilog vvp verilator; do
    command -v $tool > /dev/null || result "$tool not found" fail
done
if [ ! -f "$model" ]; then
    result "model $model not found" fail
fi

widths="1/1 2/2 4/4 1/4 4/2 2/1 9/9 18/18 9/18 18/9"
modes="READBEFOREWRITE NORMAL WRITETHROUGH"

# ------------------------------------------------------------ planted faults
# Each fault is a sed edit of a copy of the model, run on one configuration
# that must report mismatches. The lint fault must give a width warning.

names=()
configurations=()
edits=()

# plant NAME "WIDTH_A WIDTH_B MODE" SED
plant() {
    names+=("$1")
    configurations+=("$2")
    edits+=("$3")
}

plant "2-bit words aligned to single bits" "2 2 READBEFOREWRITE" \
    "s/(DATA_WIDTH_A == 2) ? 4'b1110/(DATA_WIDTH_A == 2) ? 4'b1111/"
plant "each port writes its whole row" "1 4 NORMAL" \
    "s/memory\[row_a\]\[position_a\] <= merged_a\[position_a\];/memory[row_a] <= merged_a;/;s/memory\[row_b\]\[position_b\] <= merged_b\[position_b\];/memory[row_b] <= merged_b;/"
plant "read-before-write shows the new word" "18 9 READBEFOREWRITE" \
    "/WRITEMODE_B == \"READBEFOREWRITE\"/{n;s/latch_b <= read_b;/latch_b <= new_b;/}"
plant "normal mode writes through" "4 2 NORMAL" \
    "s/if (WRITEMODE_A == \"WRITETHROUGH\")/if (WRITEMODE_A != \"READBEFOREWRITE\")/"
plant "18-bit byte enables swapped" "18 18 WRITETHROUGH" \
    "s/: {{9{address_a\[1\]}}, {9{address_a\[0\]}}};/: {{9{address_a[0]}}, {9{address_a[1]}}};/"
plant "9-bit half picked by address bit 2" "18 9 NORMAL" \
    "s/half_b   = (DATA_WIDTH_B == 9) \&\& address_b\[3\];/half_b   = (DATA_WIDTH_B == 9) \&\& address_b[2];/"
plant "narrow offset wider than 4 bits" "lint" \
    "s/wire \[3:0\]  offset_a = address_a\[3:0\] \& ALIGN_A;/wire [3:0]  offset_a = address_a[4:0] \& ALIGN_A;/"

# ---------------------------------------------------------------------- lint
for pair in $widths; do
    log="$build/lint_${pair/\//_}.log"
    if lint "$model" "${pair%/*}" "${pair#*/}" "$log"; then
        result "lint cells_bram, widths $pair" pass
    else
        result "lint cells_bram, widths $pair" fail
        sed -n 1,10p "$log"
    fi
done

# -------------------------------------------------------------- simulations
for mode in $modes; do
    for pair in $widths; do
        throttle
        simulate "$model" "${pair%/*}" "${pair#*/}" $mode "$build/${pair/\//_}_$mode.log" &
    done
done

for index in "${!names[@]}"; do
    dir="$build/plant_$index"
    mkdir -p "$dir"
    sed "${edits[$index]}" "$model" > "$dir/cells_bram.v"
    if cmp -s "$model" "$dir/cells_bram.v"; then
        echo "UNCHANGED" > "$dir/run.log"
        continue
    fi
    throttle
    if [ "${configurations[$index]}" = lint ]; then
        lint "$dir/cells_bram.v" 2 4 "$dir/run.log" &
    else
        simulate "$dir/cells_bram.v" ${configurations[$index]} "$dir/run.log" &
    fi
done
wait

# ----------------------------------------------------------- configurations
# One result line per configuration, its first mismatches below a FAIL
for mode in $modes; do
    for pair in $widths; do
        log="$build/${pair/\//_}_$mode.log"
        line=$(grep -E "^(PASS|FAIL) widths $pair $mode: " "$log" | head -n 1)
        case $line in
            PASS*) result "${line#PASS }" pass ;;
            FAIL*) result "${line#FAIL }" fail
                   grep -E "^  port " "$log" ;;
            *)     result "widths $pair $mode: no result line (build error, crash or time-out), see $log" fail ;;
        esac
    done
done

# ------------------------------------------------------ planted fault results
for index in "${!names[@]}"; do
    log="$build/plant_$index/run.log"
    set -- ${configurations[$index]}
    if grep -qxF "UNCHANGED" "$log"; then
        result "planted ${names[$index]}: edit does not apply" fail
    elif [ "$1" = lint ]; then
        if grep -qE "^%Warning-WIDTH" "$log"; then
            result "caught ${names[$index]} ($(grep -m 1 -oE "^%Warning-WIDTH[A-Z]*" "$log" | cut -c2-) in the lint)" pass
        else
            result "missed ${names[$index]}: lint gave no width warning, see $log" fail
        fi
    elif line=$(grep -m 1 -E "^FAIL widths $1/$2 $3: [0-9]+ errors in [0-9]+ checks$" "$log"); then
        result "caught ${names[$index]} (${line#FAIL })" pass
    else
        result "missed ${names[$index]}: widths $1/$2 $3 reported no mismatch, see $log" fail
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
