#!/usr/bin/env bash
# ============================================================================
# run.sh  Tap export lint, testbench and planted faults
# ============================================================================
# usage: run.sh          lint and testbench
#        run.sh plant    every planted fault must make the testbench fail
# Prints "N passed, N failed" last and exits non-zero on any failure.
# RTL_DIRECTORY and BUILD override the source and result folders.

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${RTL_DIRECTORY:-$root/rtl}
build=${BUILD:-$root/build/export/unit}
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

# simulate SOURCE LOG: builds and runs the testbench, true when the log ends
# with a summary line showing no failure
simulate() {
    local source=$1 log=$2
    iverilog -g2005 -Wall -Wno-timescale -o "$log.vvp" -s tb_tap_export \
        "$here/tb_tap_export.v" "$source" > "$log" 2>&1 \
      && timeout 300 vvp -n "$log.vvp" >> "$log" 2>&1
    tail -n 1 "$log" | grep -qE "^[0-9]+ passed, 0 failed$"
}

# ------------------------------------------------------------------ checks

if [ "${1:-}" != plant ]; then
    if verilator --lint-only -Wall --language 1364-2005 --top-module tap_export \
        "$rtl/tap_export.v" > "$build/lint.log" 2>&1; then
        result "lint" pass
    else
        result "lint, see $build/lint.log" fail
    fi

    if simulate "$rtl/tap_export.v" "$build/tb_tap_export.log"; then
        result "testbench: $(tail -n 1 "$build/tb_tap_export.log")" pass
    else
        grep -E "^FAIL" "$build/tb_tap_export.log" | head -n 20
        result "testbench, see $build/tb_tap_export.log" fail
    fi
    grep -E "^      " "$build/tb_tap_export.log"

    echo "$passed passed, $failed failed"
    [ "$failed" -eq 0 ]
    exit
fi

# ------------------------------------------------------------------ plants
# Each plant is a sed edit of tap_export.v. The edit must change the file and
# the testbench must then fail.

plant() {
    local name=$1 edit=$2
    local copy="$build/plant_$name.v"
    sed "$edit" "$rtl/tap_export.v" > "$copy"
    if cmp -s "$rtl/tap_export.v" "$copy"; then
        result "plant $name: edit did not apply" fail
    elif simulate "$copy" "$build/plant_$name.log"; then
        result "plant $name: not detected" fail
    else
        result "plant $name: $(grep -m 1 -E "^FAIL" "$build/plant_$name.log")" pass
    fi
}

plant room_off_by_one   "s/: (room > length\[13:0\])/: (room >= length[13:0])/"
plant freed_ignored     "s/(freed ? (room >= length\[13:0\]) : (room > length\[13:0\]))/(room > length[13:0])/"
plant freed_lost        "s/wire \[13:0\] room_freed    = room + {13'd0, freed};/wire [13:0] room_freed    = room;/"
plant stored_held       "s/(stored \&\& !(fetch \&\& last_stored))/stored/"
plant header_flag_stuck "s/expect_header <= (words_left == 16'd1);/expect_header <= 1'b0;/"
plant period_plus_one   "s/(sample_count == sample_period_last)/(sample_count == sample_period)/"
plant token_never_taken "s/assign token_take = keep_sample;/assign token_take = 1'b0;/"
plant token_never_added "s/wire        token_add   = token_due \&\& (tokens_held < token_depth);/wire        token_add   = 1'b0;/"
plant end_drop_uncounted "s/ends_dropped <= ends_dropped + 32'd1;/ends_dropped <= ends_dropped;/"
plant dropped_payload_kept "s/keeping       <= keep;/keeping       <= 1'b1;/"
plant last_flag_early   "s/(out_left == 16'd1)/(out_left == 16'd2)/"
plant buffer_overrun    "s/(held < 3'd4)/(held < 3'd5)/"
plant intake_held_back  "s/assign record_in_ready = 1'b1;/assign record_in_ready = record_out_ready;/"
plant unknown_kind_sent "s/wire        wanted      = is_start || is_end || (chosen \&\& have_token);/wire        wanted      = is_start || is_end || (chosen \&\& have_token) || (header \&\& kind > 4'd3);/"
plant zero_interval_taken "s/bus_address\[3:0\] == 4'h1 \&\& bus_write_data != 32'd0;/bus_address[3:0] == 4'h1;/"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
