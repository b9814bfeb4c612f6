#!/usr/bin/env bash
# ============================================================================
# run.sh  Host bridge lint, testbenches and planted faults
# ============================================================================
# usage: run.sh          lint, rate, register and domain reset testbenches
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

# resets BRIDGE CONTROL LOG: domain reset testbench with reset_control
resets() {
    iverilog -g2005 -Wall -Wno-timescale -o "$3.vvp" -s tb_bridge_resets "$here/tb_bridge_resets.v" \
        "$1" "$2" "$rtl/async_fifo.v" "$rtl/sync_bits.v" "$rtl/reset_sync.v" \
        "$root/sim/cells_bridge.v" > "$3" 2>&1 \
      && timeout 300 vvp -n "$3.vvp" >> "$3" 2>&1
    tail -n 1 "$3" | grep -qE "^[0-9]+ passed, 0 failed$"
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

    if verilator --lint-only -Wall --language 1364-2005 --timing --top-module reset_control \
        "$rtl/reset_control.v" "$rtl/sync_bits.v" "$rtl/reset_sync.v" \
        > "$build/lint_resets.log" 2>&1; then
        result "lint reset_control" pass
    else
        result "lint reset_control, see $build/lint_resets.log" fail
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

    if resets "$rtl/host_bridge.v" "$rtl/reset_control.v" "$build/tb_bridge_resets.log"; then
        result "domain reset testbench: $(tail -n 1 "$build/tb_bridge_resets.log")" pass
    else
        grep -E "^FAIL" "$build/tb_bridge_resets.log" | head -n 20
        result "domain reset testbench, see $build/tb_bridge_resets.log" fail
    fi
    grep -E "^      " "$build/tb_bridge_resets.log"

    echo "$passed passed, $failed failed"
    [ "$failed" -eq 0 ]
    exit
fi

# ------------------------------------------------------------------ plants
# Each plant is a sed edit of host_bridge.v or reset_control.v. The edit
# must change the file and at least one testbench must then fail. A plant
# made with plant_lines reads the file as one line, so its pattern can
# span lines.

# apply NAME FILE SED_OPTION EDIT: writes the planted copy and prints its path
apply() {
    local copy="$build/plant_$1_$(basename "$2")"
    sed $3 "$4" "$rtl/$2" > "$copy"
    if cmp -s "$rtl/$2" "$copy"; then
        echo ""
    else
        echo "$copy"
    fi
}

# judge NAME LOGS...: passes when at least one testbench failed
judge() {
    local name=$1 log
    shift
    for log in "$@"; do
        if ! tail -n 1 "$log" | grep -qE "^[0-9]+ passed, 0 failed$"; then
            result "plant $name: $(cat "$@" | grep -m 1 -E "^FAIL")" pass
            return
        fi
    done
    result "plant $name: not detected" fail
}

bridge_plant() {
    local name=$1 copy=$2
    if [ -z "$copy" ]; then
        result "plant $name: edit did not apply" fail
        return
    fi
    rate "$copy" "$build/plant_${name}_rate.log"
    registers "$copy" "$build/plant_${name}_registers.log"
    resets "$copy" "$rtl/reset_control.v" "$build/plant_${name}_resets.log"
    judge "$name" "$build/plant_${name}_rate.log" "$build/plant_${name}_registers.log" \
        "$build/plant_${name}_resets.log"
}

plant()       { bridge_plant "$1" "$(apply "$1" host_bridge.v "" "$2")"; }
plant_lines() { bridge_plant "$1" "$(apply "$1" host_bridge.v -z "$2")"; }

plant_control() {
    local name=$1 copy
    copy=$(apply "$1" reset_control.v "" "$2")
    if [ -z "$copy" ]; then
        result "plant $name: edit did not apply" fail
        return
    fi
    resets "$rtl/host_bridge.v" "$copy" "$build/plant_${name}_resets.log"
    judge "$name" "$build/plant_${name}_resets.log"
}

plant launch_while_refused "s/assign launch = host_has_room \&\& (/assign launch = (/"
plant no_replay            "s/wire        rewind       = word_refused \&\& (slot_index_last == queue_done);/wire        rewind       = 1'b0;/"
plant half_rate            "s/assign launch = host_has_room \&\& (/assign launch = host_has_room \&\& !write_slot_now \&\& (/"
plant no_burst_limit       "s/wire burst_done       = burst_words\[BURST_LOG2\];/wire burst_done       = 1'b0;/"
plant no_completion        "s/record_broken ? 32'hFFFF_FFFF : record_head;/record_head;/"
plant no_skip              "s/record_skip <= record_open;/record_skip <= 1'b0;/"
plant queue_overrun        "s/(queue_count < 5'd15)/(queue_count < 5'd16)/"
plant queued_flag_late     "s/words_queued <= head_pop || (queue_count > 5'd1)/words_queued <= (queue_count > 5'd1)/"
plant receive_flag_late    "s/receive_valid <= word_received || (receive_count > 5'd1)/receive_valid <= (receive_count > 5'd1)/"
plant oe_late              "s/oe_n_next  = write_held || turn_to_write;/oe_n_next  = write_held;/"
plant read_while_turning   "s/read_issue    = read_after_turn || (read_in_place \&\& !turn_to_write);/read_issue    = read_after_turn || read_in_place;/"
plant drive_dropped        "s/|| (drive_quiet \&\& !host_has_data);/;/"

plant push_while_response_down "s/command_push = !response_read_down;/command_push = 1'b1;/; s/command_open   = command_write_ready \&\& !response_read_down;/command_open   = command_write_ready;/"
plant reads_not_held           "s/(receive_count <= 5'd11) \&\& !reset_pending;/(receive_count <= 5'd11);/"
plant no_pulse_state           "s/parse_state        <= PARSE_RESET_PULSE;/parse_state        <= PARSE_RESET_WAIT;/"
plant no_busy_wait             "s/if (!reset_busy) begin/if (1'b1) begin/"
plant records_not_held         "s/!(response_available || records_held);/!response_available;/"
plant_lines buffer_on_host_reset "s/host_power_on)\n        if (host_power_on) begin\n            receive_write/host_reset)\n        if (host_reset) begin\n            receive_write/"
plant_lines parser_on_host_reset "s/host_power_on)\n        if (host_power_on) begin\n            parse_state/host_reset)\n        if (host_reset) begin\n            parse_state/"

plant_control busy_late        "s/reset_busy <= (domain_reset_valid \&\& (|domain_reset_bits))/reset_busy <= 1'b0/"
plant_control pulse_only       "s/|| (|pulsed_held)/|| 1'b0/"
plant_control no_host_wait     "s/|| (requested\[9\] \&\& host_in_reset);/;/"
plant_control waits_on_absent  "s/ \& in_reset_seen \& releasable;/ \& in_reset_seen;/"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
