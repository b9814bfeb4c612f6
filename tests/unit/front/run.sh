#!/bin/bash
# ============================================================================
# run.sh  Bank front unit suite
# ============================================================================

set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$root/build/unittests/front}

# Planted defects: plant.py reruns this script on RTL copies
if [ "${1:-}" = "--planted" ]; then
    shift
    exec python3 "$here/plant.py" "$build/planted" "$@"
fi

mkdir -p "$build"
sources="$rtl/bank_front.v $rtl/bank_front_fifo.v"

if [ "${LINT:-1}" != 0 ]; then
    verilator --lint-only -Wall --top-module bank_front $sources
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

for bank in ${BANKS:-1 0}; do
    binary=$build/tb_bank$bank.vvp
    if ! iverilog -g2012 -Wall -Wno-timescale -I "$here" -s tb_bank_front -P tb_bank_front.BANK="$bank" \
            -o "$binary" "$here/../sequencer/offer_sink.v" "$here/tb_bank_front.v" $sources \
            > "$build/build_bank$bank.log" 2>&1; then
        tail -n 20 "$build/build_bank$bank.log"
        echo "[bank $bank] build failed"
        failed=$((failed + 1))
        continue
    fi

    for seed in ${SEEDS:-1 2}; do
        label="[bank $bank, seed $seed]"
        log=$build/run_bank${bank}_seed$seed.log
        status=0
        timeout 600 vvp -n "$binary" +seed="$seed" > "$log" 2>&1 || status=$?
        grep -E "^  FAIL|error in|protocol in|time limit" "$log" | head -n 40 | sed "s/^/$label /" || true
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
done

echo "$checks checks run"
if [ "$listed_count" -gt 0 ]; then
    echo "$listed_count listed misses failed as listed (see known_misses.txt)"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
