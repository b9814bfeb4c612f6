#!/usr/bin/env bash
# ============================================================================
# run.sh  Lint and testbench of the inline forwarder
# ============================================================================
# usage: run.sh [--planted [BUG ...]]
# Prints one PASS or FAIL line per check and "N passed, N failed" last.
# RTL_DIRECTORY overrides the source folder, BUILD_DIRECTORY the results,
# CASES the cases run, JOBS the simulations run at once (3) and PLUSARGS
# extra testbench arguments. --planted runs planted.py, which must see every
# planted bug caught.

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${RTL_DIRECTORY:-$root/rtl}
build=${BUILD_DIRECTORY:-$root/build/forward/unit}
cases=${CASES-"policy policy_write deadline stray drift overflow cut gap underrun reset primitive_policy primitive_overflow sampling_policy"}
jobs=${JOBS:-3}
lint=${LINT:-1}

if [ "$1" = "--planted" ]; then
    shift
    exec python3 "$here/planted.py" "$@"
fi

passed=0
failed=0
mkdir -p "$build"

result() {
    if [ "$2" = pass ]; then
        echo "PASS $1"
        passed=$((passed + 1))
    else
        echo "FAIL $1"
        failed=$((failed + 1))
    fi
}

# Adds the summary line of one log to the totals
tally() {
    name=$1
    log=$2
    grep -E "^  (error|late frames|after the|largest|direction [0-9]:|verdict release)" "$log" \
        | head -12 | sed "s/^/[$name] /"
    grep -E "^(PASS|FAIL) " "$log" | sed "s/^/[$name] /"
    summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$log" | tail -n 1)
    if [ -z "$summary" ]; then
        echo "[$name] no summary line (crash, build error or time-out), see $log"
        failed=$((failed + 1))
        return
    fi
    passed=$((passed + ${summary%% passed*}))
    count=${summary#*passed, }
    failed=$((failed + ${count%% failed}))
}

lint() {
    name=$1
    shift
    if verilator --lint-only -Wall --language 1364-2005 "$@" > "$build/lint_$name.log" 2>&1; then
        result "lint $name" pass
    else
        result "lint $name" fail
        sed -n 1,10p "$build/lint_$name.log"
    fi
}

forward="$rtl/inline_forward.v $rtl/inline_forward_buffer.v $rtl/inline_forward_ram.v
         $rtl/inline_forward_queue.v $rtl/inline_forward_counters.v $rtl/tx_mac.v $rtl/policy_table.v
         $rtl/inline_forward_verdicts.v $rtl/sync_bits.v"
receive="$rtl/reset_sync.v $rtl/async_fifo.v $rtl/rgmii_rx.v $rtl/rx_mac.v $rtl/crc64_xz.v $rtl/parser.v $rtl/rx_port.v"

# ---------------------------------------------------------------------- lint
if [ "$lint" = 1 ]; then
    lint inline_forward --top-module inline_forward $forward "$root/sim/cells_ddr.v"
    lint tx_mac --top-module tx_mac "$rtl/tx_mac.v" "$root/sim/cells_ddr.v"
    lint policy_table --top-module policy_table "$rtl/policy_table.v"
    lint inline_forward_counters --top-module inline_forward_counters "$rtl/inline_forward_counters.v" \
        "$rtl/sync_bits.v"
    lint inline_forward_buffer --top-module inline_forward_buffer "$rtl/inline_forward_buffer.v" \
        "$rtl/inline_forward_ram.v" "$rtl/sync_bits.v"
    lint inline_forward_queue --top-module inline_forward_queue "$rtl/inline_forward_queue.v"
    lint rx_port --top-module rx_port $receive "$rtl/sync_bits.v" "$root/sim/cells_ddr.v"
fi

# ----------------------------------------------------- reference cases (C++)
tools=$build/tools
mkdir -p "$tools"
if g++ -std=c++17 -O2 -Wall -Wextra -Werror -I"$root/model/include" -o "$tools/forward_cases" \
       "$here/forward_cases.cpp" "$root/model/src/policy.cpp" "$root/model/src/crc.cpp" \
       > "$build/forward_cases.log" 2>&1; then
    result "reference case generator builds from model/src/policy.cpp" pass
else
    result "reference case generator builds from model/src/policy.cpp" fail
    sed -n 1,10p "$build/forward_cases.log"
    echo "$passed passed, $failed failed"
    exit 1
fi

# ------------------------------------------------------------------- builds
# behavioural: the buffer's simulation array; primitive: its four DP16KD on
# the project's block RAM model; sampling: synchronizers that take a bit
# changing near the edge as old or new at random.
compile() {
    name=$1
    shift
    if iverilog -g2005 -Wall -Wno-timescale -Wno-sensitivity-entire-array -s tb_forward \
           -o "$build/$name.vvp" "$here/tb_forward.v" $receive "$root/sim/cells_ddr.v" "$@" \
           > "$build/compile_$name.log" 2>&1; then
        eval "$name=1"
        return
    fi
    result "testbench build $name" fail
    sed -n 1,10p "$build/compile_$name.log"
}

behavioural=0
primitive=0
sampling=0
compile behavioural $forward
compile primitive -DSYNTHESIS $forward "$root/sim/cells_bram.v"
compile sampling ${forward/$rtl\/sync_bits.v/$root/tests/unit/rx/sync_bits_sampling.v}

# -------------------------------------------------------------------- cases
running=0
for name in $cases; do
    case $name in
        primitive_*) build_name=primitive; script=${name#primitive_} ;;
        sampling_*)  build_name=sampling;  script=${name#sampling_} ;;
        *)           build_name=behavioural; script=$name ;;
    esac
    eval ready=\$$build_name
    if [ "$ready" != 1 ]; then
        echo "[$name] not run, its build failed" > "$build/$name.log"
        continue
    fi
    if ! "$tools/forward_cases" "$script" "$build/$script.txt" > "$build/$name.log" 2>&1; then
        continue
    fi
    ( timeout 3600 vvp -n "$build/$build_name.vvp" +script="$build/$script.txt" ${PLUSARGS:-} \
          > "$build/$name.log" 2>&1 ) &
    running=$((running + 1))
    if [ "$running" -ge "$jobs" ]; then
        wait -n 2> /dev/null || wait
        running=$((running - 1))
    fi
done
wait

for name in $cases; do
    tally "$name" "$build/$name.log"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
