#!/usr/bin/env bash
# ============================================================================
# run.sh  Host bridge lint, rate testbench and planted faults
# ============================================================================
# usage: run.sh          lint, rate testbench and the register testbench
#        run.sh plant    every planted fault must make a testbench fail
# Prints "N passed, N failed" last and exits non-zero on any failure.
# RTL_DIRECTORY and BUILD override the source and result folders.

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${RTL_DIRECTORY:-$root/rtl}
build=${BUILD:-$root/build/export/bridge}
mkdir -p "$build"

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

# rate BRIDGE LOG: rate testbench, true when the log ends without a failure
rate() {
    iverilog -g2005 -Wall -Wno-timescale -o "$2.vvp" -s tb_bridge_rate "$here/tb_bridge_rate.v" \
        "$1" "$rtl/async_fifo.v" "$rtl/sync_bits.v" "$root/sim/cells_bridge.v" > "$2" 2>&1 \
      && timeout 600 vvp -n "$2.vvp" >> "$2" 2>&1
    tail -n 1 "$2" | grep -qE "^[0-9]+ passed, 0 failed$"
}

# registers BRIDGE LOG: register testbench of the top-level suite
registers() {
    iverilog -g2005 -Wall -Wno-timescale -o "$2.vvp" -s tb_host_bridge \
        "$root/tests/unit/top/tb_host_bridge.v" "$1" "$rtl/register_bus.v" \
        "$rtl/control_registers.v" "$rtl/async_fifo.v" "$rtl/sync_bits.v" \
        "$rtl/reset_sync.v" "$root/sim/cells_bridge.v" > "$2" 2>&1 \
      && timeout 300 vvp -n "$2.vvp" >> "$2" 2>&1
    tail -n 1 "$2" | grep -qE "^[0-9]+ passed, 0 failed$"
}

# ------------------------------------------------------------------ checks

if [ "${1:-}" != plant ]; then
    if verilator --lint-only -Wall --language 1364-2005 --timing --top-module host_bridge \
        "$rtl/host_bridge.v" "$rtl/async_fifo.v" "$rtl/sync_bits.v" "$root/sim/cells_bridge.v" \
        > "$build/lint.log" 2>&1; then
        result "lint" pass
    else
        result "lint, see $build/lint.log" fail
    fi

    if rate "$rtl/host_bridge.v" "$build/tb_bridge_rate.log"; then
        result "rate testbench: $(tail -n 1 "$build/tb_bridge_rate.log")" pass
    else
        grep -E "^FAIL" "$build/tb_bridge_rate.log" | head -n 20
        result "rate testbench, see $build/tb_bridge_rate.log" fail
    fi
    grep -E "^      " "$build/tb_bridge_rate.log"

    if registers "$rtl/host_bridge.v" "$build/tb_host_bridge.log"; then
        result "register testbench: $(tail -n 1 "$build/tb_host_bridge.log")" pass
    else
        grep -E "^FAIL" "$build/tb_host_bridge.log" | head -n 20
        result "register testbench, see $build/tb_host_bridge.log" fail
    fi

    echo "$passed passed, $failed failed"
    [ "$failed" -eq 0 ]
    exit
fi

# ------------------------------------------------------------------ plants
# Each plant is a sed edit of host_bridge.v. The edit must change the file
# and at least one testbench must then fail.

plant() {
    local name=$1 edit=$2
    local copy="$build/plant_$name.v"
    sed "$edit" "$rtl/host_bridge.v" > "$copy"
    if cmp -s "$rtl/host_bridge.v" "$copy"; then
        result "plant $name: edit did not apply" fail
        return
    fi
    rate "$copy" "$build/plant_${name}_rate.log"
    local rate_status=$?
    registers "$copy" "$build/plant_${name}_registers.log"
    local register_status=$?
    if [ $rate_status -eq 0 ] && [ $register_status -eq 0 ]; then
        result "plant $name: not detected" fail
    else
        result "plant $name: $(cat "$build/plant_${name}_rate.log" "$build/plant_${name}_registers.log" | grep -m 1 -E "^FAIL")" pass
    fi
}

plant launch_while_refused "s/launch_ready \&\& host_has_room;/launch_ready;/"
plant no_replay            "s/wire        rewind       = word_refused \&\& (slot_index_last == queue_done);/wire        rewind       = 1'b0;/"
plant half_rate            "s/(mode_next == MODE_WRITE) \&\& launch_ready \&\& host_has_room;/(mode_next == MODE_WRITE) \&\& launch_ready \&\& host_has_room \&\& !write_slot_now;/"
plant no_burst_limit       "s/wire burst_done       = burst_words\[BURST_LOG2\];/wire burst_done       = 1'b0;/"
plant no_completion        "s/record_broken ? 32'hFFFF_FFFF : record_head;/record_head;/"
plant no_skip              "s/record_skip <= record_open;/record_skip <= 1'b0;/"
plant queue_overrun        "s/(queue_count < 5'd15)/(queue_count < 5'd16)/"
plant queued_flag_late     "s/words_queued <= head_pop || (queue_count > 5'd1)/words_queued <= (queue_count > 5'd1)/"
plant receive_flag_late    "s/receive_valid <= word_received || (receive_count > 5'd1)/receive_valid <= (receive_count > 5'd1)/"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
