#!/bin/sh
# ============================================================================
# run.sh  Run the shell and top-level unit tests
# ============================================================================
# RTL_DIRECTORY overrides the source folder (used for planted-bug runs).

root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${RTL_DIRECTORY:-$root/rtl}
build=${BUILD_DIRECTORY:-$root/build/top/unit}
here=$root/tests/unit/top

passed=0
failed=0
mkdir -p "$build"

# Adds the summary line of one log to the totals
tally() {
    name=$1
    log=$2
    grep -E "^FAIL" "$log" | sed "s/^/[$name] /"
    summary=$(tail -n 1 "$log" | grep -E "^[0-9]+ passed, [0-9]+ failed$")
    if [ -z "$summary" ]; then
        echo "[$name] last line is not a summary (crash, build error or time-out), see $log"
        failed=$((failed + 1))
        return
    fi
    echo "[$name] $summary"
    passed=$((passed + ${summary%% passed*}))
    count=${summary#*passed, }
    failed=$((failed + ${count%% failed}))
}

rm -f "$build"/*.log

# Pin plan checker
timeout 120 python3 "$here/test_pin_plan.py" > "$build/pin_plan.log" 2>&1
tally pin_plan "$build/pin_plan.log"

# Host bridge and register bus, Icarus
iverilog -g2005 -Wall -Wno-timescale -o "$build/tb_host_bridge.vvp" -s tb_host_bridge \
    "$here/tb_host_bridge.v" "$rtl/host_bridge.v" "$rtl/register_bus.v" \
    "$rtl/control_registers.v" "$rtl/async_fifo.v" "$rtl/sync_bits.v" \
    "$rtl/reset_sync.v" "$root/sim/cells_bridge.v" > "$build/tb_host_bridge.log" 2>&1 \
  && timeout 300 vvp -n "$build/tb_host_bridge.vvp" >> "$build/tb_host_bridge.log" 2>&1
tally host_bridge "$build/tb_host_bridge.log"

# Clock generator and resets, Icarus and Verilator
iverilog -g2005 -Wall -Wno-timescale -o "$build/tb_clock_reset.vvp" -s tb_clock_reset \
    "$here/tb_clock_reset.v" "$rtl/clock_gen.v" "$rtl/reset_control.v" \
    "$rtl/sync_bits.v" "$rtl/reset_sync.v" "$root/sim/cells_clock.v" > "$build/tb_clock_reset.log" 2>&1 \
  && timeout 300 vvp -n "$build/tb_clock_reset.vvp" >> "$build/tb_clock_reset.log" 2>&1
tally clock_reset_icarus "$build/tb_clock_reset.log"

rm -f "$build/verilator_clock_run.log"
verilator --binary --timing -j 2 --language 1364-2005 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_clock_reset --Mdir "$build/verilator_clock" -o tb_clock_reset \
    "$here/tb_clock_reset.v" "$rtl/clock_gen.v" "$rtl/reset_control.v" \
    "$rtl/sync_bits.v" "$rtl/reset_sync.v" "$root/sim/cells_clock.v" > "$build/verilator_clock.log" 2>&1 \
  && timeout 300 "$build/verilator_clock/tb_clock_reset" +verilator+quiet > "$build/verilator_clock_run.log" 2>&1
if [ -f "$build/verilator_clock_run.log" ]; then
    # Verilator adds its own lines, starting "- ", after $finish
    grep -v "^- " "$build/verilator_clock_run.log" > "$build/verilator_clock_summary.log"
    tally clock_reset_verilator "$build/verilator_clock_summary.log"
else
    echo "[clock_reset_verilator] build failed, see $build/verilator_clock.log"
    failed=$((failed + 1))
fi

# Whole top level through the bridge pins, both variants, Verilator
for variant in 0 1; do
    out=$build/verilator_top$variant
    rm -f "$out.run"
    verilator --binary --timing -j 2 --language 1364-2005 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
        -GVARIANT=$variant --top-module tb_probe_top --Mdir "$out" -o tb_probe_top \
        "$here/tb_probe_top.v" "$rtl"/*.v "$root"/sim/*.v > "$out.log" 2>&1 \
      && timeout 600 "$out/tb_probe_top" +verilator+quiet > "$out.run" 2>&1
    if [ -f "$out.run" ]; then
        grep -v "^- " "$out.run" > "$out.summary"
        tally "probe_top_variant$variant" "$out.summary"
    else
        echo "[probe_top_variant$variant] build failed, see $out.log"
        failed=$((failed + 1))
    fi
done

# Whole top level, both variants, four-state in Icarus
for variant in 0 1; do
    out=$build/icarus_top$variant
    iverilog -g2005 -Wall -Wno-timescale -P tb_probe_top.VARIANT=$variant -o "$out.vvp" -s tb_probe_top \
        "$here/tb_probe_top.v" "$rtl"/*.v "$root"/sim/*.v > "$out.log" 2>&1 \
      && timeout 600 vvp -n "$out.vvp" >> "$out.log" 2>&1
    tally "probe_top_icarus$variant" "$out.log"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
