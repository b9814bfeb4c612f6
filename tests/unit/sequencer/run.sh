#!/bin/bash
# ============================================================================
# run.sh  Port sequencer unit suite
# ============================================================================

set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$root/build/unittests/sequencer}

# Planted defects: plant.py reruns this script on RTL copies
if [ "${1:-}" = "--planted" ]; then
    shift
    exec python3 "$here/plant.py" "$build/planted" "$@"
fi

mkdir -p "$build"

if [ "${LINT:-1}" != 0 ]; then
    verilator --lint-only -Wall --top-module port_sequencer "$rtl/port_sequencer.v" "$rtl/port_sequencer_memory.v"
fi

# Listed misses: a case named in known_misses.txt may fail and is reported
# as listed. If it passes, the list is out of date and the suite fails.
misses=$here/known_misses.txt
listed() {
    grep -v "^#" "$misses" | cut -d'|' -f1 | sed 's/ *$//' | grep -qxF "$1"
}

passed=0
failed=0
listed_count=0
checks=0
# Runs as "variant port bucket-bits seed": the tap variant on port 5 with
# the full bucket field, the inline variant on port 2 with 12 bucket bits
configs=${CONFIGS:-"0 5 15 1,0 5 15 2,1 2 12 1"}
IFS=, read -r -a config_list <<< "$configs"

for config in "${config_list[@]}"; do
    read -r variant port bits seed <<< "$config"
    label="[variant $variant, seed $seed]"
    binary=$build/tb_variant${variant}_port${port}_bits$bits.vvp
    if ! iverilog -g2012 -Wall -Wno-timescale -I "$here" -s tb_port_sequencer \
            -P tb_port_sequencer.VARIANT="$variant" -P tb_port_sequencer.PORT="$port" \
            -P tb_port_sequencer.BUCKET_BITS="$bits" -o "$binary" \
            "$here/offer_sink.v" "$here/record_sink.v" "$here/tb_port_sequencer.v" "$rtl/port_sequencer.v" \
            "$rtl/port_sequencer_memory.v" \
            > "$build/build_variant$variant.log" 2>&1; then
        tail -n 20 "$build/build_variant$variant.log"
        echo "$label build failed"
        failed=$((failed + 1))
        continue
    fi

    log=$build/run_variant${variant}_seed$seed.log
    status=0
    timeout 900 vvp -n "$binary" +seed="$seed" > "$log" 2>&1 || status=$?
    grep -E "^  FAIL|error in|time limit|depends on an input" "$log" | head -n 40 | sed "s/^/$label /" || true
    grep -E "^checks: " "$log" | sed "s/^/$label /" || true

    summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$log" | tail -n 1 || true)
    if [ -z "$summary" ]; then
        echo "$label no summary line, run crashed or timed out (exit $status)"
        failed=$((failed + 1))
        continue
    fi
    if [ "$status" -ne 0 ]; then
        echo "$label run ended with exit status $status"
        failed=$((failed + 1))
    fi
    count=$(grep -E "^checks: " "$log" | tail -n 1 | cut -d' ' -f2)
    checks=$((checks + ${count:-0}))
    passed=$((passed + $(echo "$summary" | cut -d' ' -f1)))

    while IFS= read -r line; do
        name=${line#case }
        name=${name%: *}
        verdict=${line##*: }
        if listed "$name"; then
            if [ "$verdict" = "FAIL" ]; then
                echo "$label listed miss: $name"
                listed_count=$((listed_count + 1))
            else
                echo "$label passes but is listed as a miss: $name"
                failed=$((failed + 1))
            fi
        elif [ "$verdict" = "FAIL" ]; then
            echo "$label failed: $name"
            failed=$((failed + 1))
        fi
    done < <(grep -E "^case .*: (pass|FAIL)$" "$log")
done

echo "$checks checks run"
if [ "$listed_count" -gt 0 ]; then
    echo "$listed_count listed misses failed as listed (see known_misses.txt)"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
