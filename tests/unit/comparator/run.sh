#!/bin/sh
# ============================================================================
# run.sh  Build and run the comparator testbench for each slot count
# ============================================================================
# usage: run.sh [SLOTS ...]   (default 64 70)
# RTL_DIRECTORY overrides the source folder (used for planted-bug runs).
# A four-state Icarus run of the reset follows the slot counts.

root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${RTL_DIRECTORY:-$root/rtl}
build=${BUILD_DIRECTORY:-$root/build/comparator/unit}
seed=${SEED:-1}
slot_counts=${*:-"64 70"}

passed=0
failed=0

for slots in $slot_counts; do
    out=$build/slots$slots
    mkdir -p "$out"

    if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
            -GSLOTS="$slots" -GSEED="$seed" --top-module comparator_tb \
            --Mdir "$out/obj" -o comparator_tb \
            "$root/tests/unit/comparator/comparator_tb.v" \
            "$rtl/comparator_array.v" "$rtl/comparator_config.v" \
            "$rtl/comparator_pipeline.v" "$rtl/comparator_slot_ram.v" \
            "$rtl/comparator_table_ram.v" "$root/sim/cells_bram.v" \
            > "$out/build.log" 2>&1; then
        echo "SLOTS $slots: build failed (see $out/build.log)"
        failed=$((failed + 1))
        continue
    fi

    timeout 170 "$out/obj/comparator_tb" > "$out/run.log" 2>&1
    grep -E "^(PASS|FAIL|ERROR|  got|SLOTS)" "$out/run.log" | sed "s/^/[$slots] /"

    summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$out/run.log" | tail -n 1)
    if [ -z "$summary" ]; then
        echo "SLOTS $slots: no summary line (crash or time-out)"
        failed=$((failed + 1))
        continue
    fi
    passed=$((passed + ${summary%% passed*}))
    count=${summary#*passed, }
    failed=$((failed + ${count%% failed}))
done

# ------------------------------------------------------- four-state reset
out=$build/xreset
mkdir -p "$out"
if iverilog -g2005 -o "$out/xreset.vvp" -s tb_comparator_xreset \
        "$root/tests/unit/comparator/tb_comparator_xreset.v" \
        "$rtl/reset_sync.v" "$rtl/comparator_array.v" "$rtl/comparator_config.v" \
        "$rtl/comparator_pipeline.v" "$rtl/comparator_slot_ram.v" \
        "$rtl/comparator_table_ram.v" "$root/sim/cells_bram.v" > "$out/build.log" 2>&1; then
    timeout 120 vvp -n "$out/xreset.vvp" > "$out/run.log" 2>&1
    grep -E "^(PASS|FAIL)|^  error" "$out/run.log" | sed "s/^/[xreset] /"
    summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$out/run.log" | tail -n 1)
    if [ -z "$summary" ]; then
        echo "four-state reset: no summary line (crash or time-out)"
        failed=$((failed + 1))
    else
        passed=$((passed + ${summary%% passed*}))
        count=${summary#*passed, }
        failed=$((failed + ${count%% failed}))
    fi
else
    echo "four-state reset: build failed (see $out/build.log)"
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
