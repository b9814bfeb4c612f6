#!/bin/bash
# ============================================================================
# run.sh  Build and run the bank engine unit testbench
# ============================================================================
# Runs the testbench with 16 buckets (every case, long random traffic) for
# each seed and with the full 32,768 buckets for the first seed. RTL_DIR
# selects another RTL tree, CONFIGS a subset of the builds ("4 1" or
# "15 0"), SEEDS the seeds of the 16-bucket build (default 1 to 10).

set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$root/build/engine/unit}
here=$(cd "$(dirname "$0")" && pwd)

sources="$rtl/flow_bank.v $rtl/flow_engine.v $rtl/flow_engine_queue.v $rtl/flow_engine_pending.v
         $rtl/sram_ctrl.v $rtl/async_fifo.v $rtl/sync_bits.v $root/sim/cells_io.v $root/sim/cells_ddr.v
         $here/sram_model.v $here/tb_engine.v"

# Listed misses: a case named in known_misses.txt may fail and is reported
# as listed; if it passes, the list is out of date and the suite fails.
misses=$here/known_misses.txt
listed() {
    grep -v "^#" "$misses" | cut -d'|' -f1 | sed 's/ *$//' | grep -qxF "$1"
}

total_passed=0
total_failed=0
total_listed=0
configs=${CONFIGS:-"4 1,15 0"}
seeds=${SEEDS:-"1 2 3 4 5 6 7 8 9 10"}
IFS=, read -r -a config_list <<< "$configs"
for config in "${config_list[@]}"; do
    set -- $config
    bits=$1
    full=$2
    dir=$build/bits_$bits
    mkdir -p "$dir"
    if ! verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style -j ${JOBS:-2} \
            --top-module tb_engine -GBUCKET_BITS=$bits -GFULL_RUN=$full \
            --Mdir "$dir" -o tb_engine $sources > "$dir/build.log" 2>&1; then
        tail -n 20 "$dir/build.log"
        echo "build of the $bits-bit testbench failed"
        total_failed=$((total_failed + 1))
        continue
    fi

    # the full table takes one seed, its initialization pass is long
    run_seeds=$seeds
    [ "$full" -eq 0 ] && run_seeds=${seeds%% *}
    for seed in $run_seeds; do
        log=$dir/run_$seed.log
        label="[$bits bits, seed $seed]"
        timeout 150 "$dir/tb_engine" +seed=$seed > "$log" 2>&1
        status=$?
        # every verdict line, and the first 60 lines of the rest
        awk '/^case /{print; next}
             /ERROR|sram:|time limit|^lookup latency|^coverage|^responses taken|^sweep reads|^write queue peak|^bursts|^six lookups/{if (n++ < 60) print}' "$log" \
            | sed "s/^/$label /"
        summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$log" | tail -n 1)
        if [ -z "$summary" ]; then
            echo "$label no summary line, run crashed or timed out (exit $status)"
            total_failed=$((total_failed + 1))
            continue
        fi
        if [ "$status" -ne 0 ]; then
            echo "$label run ended with exit status $status"
            total_failed=$((total_failed + 1))
        fi
        total_passed=$((total_passed + $(echo "$summary" | cut -d' ' -f1)))
        total_failed=$((total_failed + $(echo "$summary" | cut -d' ' -f3)))
        while IFS= read -r line; do
            name=${line#case }
            name=${name%: *}
            verdict=${line##*: }
            if listed "$name"; then
                if [ "$verdict" = "FAIL" ]; then
                    echo "$label listed miss: $name"
                    total_failed=$((total_failed - 1))
                    total_listed=$((total_listed + 1))
                else
                    echo "$label passes but is listed as a miss: $name"
                    total_failed=$((total_failed + 1))
                fi
            fi
        done < <(grep -E "^case .*: (pass|FAIL)$" "$log")
    done
done

[ "$total_listed" -gt 0 ] && echo "$total_listed listed misses failed as listed (see the known issues of the README)"
echo "$total_passed passed, $total_failed failed"
[ "$total_failed" -eq 0 ] && [ "$total_passed" -gt 0 ]
