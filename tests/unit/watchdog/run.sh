#!/usr/bin/env bash
# ============================================================================
# run.sh  Bypass watchdog lint and testbench, planted faults
# ============================================================================
# usage: run.sh          lint, inline unit with a slow and a fast oscillator,
#                        tap; one PASS or FAIL line per check
#        run.sh plant    every planted fault must make its check fail
# Prints "N passed, N failed" last and exits non-zero on any failure.
# RTL_DIRECTORY and BUILD override the source and result folders, JOBS the
# number of simulations at once (default 3).

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${RTL_DIRECTORY:-$root/rtl}
build=${BUILD:-$root/build/watchdog/unit}
jobs=${JOBS:-3}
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

# ------------------------------------------------------------------ helpers

# lint SOURCE VARIANT LOG
lint() {
    verilator --lint-only -Wall --language 1364-2005 -GVARIANT="$2" "$rtl/sync_bits.v" "$1" \
        --top-module bypass_watchdog > "$3" 2>&1
}

# compile SOURCE VARIANT DIR: Verilator build of the testbench
compile() {
    mkdir -p "$3"
    verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
        -j 2 --top-module tb_watchdog -GVARIANT="$2" --Mdir "$3" -o tb_watchdog \
        "$rtl/sync_bits.v" "$1" "$here/tb_watchdog.v" > "$3/build.log" 2>&1
}

# simulate DIR LOG [plusargs]: the log must hold its summary line
simulate() {
    local dir=$1 log=$2
    shift 2
    if [ ! -x "$dir/tb_watchdog" ]; then
        echo "FAIL testbench build" > "$log"
        return
    fi
    timeout 1200 "$dir/tb_watchdog" "$@" > "$log" 2>&1
    grep -qE "^[0-9]+ passed, [0-9]+ failed$" "$log" \
        || echo "FAIL no summary line (crash or time-out)" >> "$log"
}

# throttle: waits while JOBS simulations run
throttle() {
    while (( $(jobs -rp | wc -l) >= jobs )); do
        wait -n
    done
}

slow="+wdog_period=486.14 +head_lane=2 +stall_lane=4 +seed=1"
fast="+wdog_period=359.31 +head_lane=5 +stall_lane=1 +seed=2"

# ------------------------------------------------------------------- checks

if [ "${1:-}" != plant ]; then
    for variant in 0 1; do
        if lint "$rtl/bypass_watchdog.v" $variant "$build/lint_$variant.log"; then
            result "lint bypass_watchdog, VARIANT $variant" pass
        else
            result "lint bypass_watchdog, VARIANT $variant" fail
            sed -n 1,10p "$build/lint_$variant.log"
        fi
    done

    compile "$rtl/bypass_watchdog.v" 1 "$build/inline" &
    compile "$rtl/bypass_watchdog.v" 0 "$build/tap" &
    wait

    simulate "$build/inline" "$build/slow.log" $slow &
    simulate "$build/inline" "$build/fast.log" $fast &
    simulate "$build/tap" "$build/tap.log" +wdog_period=486.14 &
    wait

    for run in slow fast tap; do
        log="$build/$run.log"
        grep -E "^(PASS|FAIL) |^  " "$log" | sed "s/^/[$run] /"
        passed=$((passed + $(grep -c "^PASS " "$log")))
        failed=$((failed + $(grep -c "^FAIL " "$log")))
    done

    echo "$passed passed, $failed failed"
    [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
    exit
fi

# ----------------------------------------------------------- planted faults
# Each fault is a sed edit of a copy of bypass_watchdog.v, run on the slow
# oscillator (tap faults on the tap build). It passes when the check it
# names reports FAIL.

names=()
checks=()
edits=()
variants=()

# plant NAME VARIANT CHECK SED
plant() {
    names+=("$1")
    variants+=("$2")
    checks+=("$3")
    edits+=("$4")
}

plant "unused bits not sunk" 1 "lint bypass_watchdog, VARIANT 1" \
    "/wire unused_watchdog/d"
plant "relays follow not tripped" 1 "relays released from configuration" \
    "s/assign relay = {3{armed}};/assign relay = {3{!tripped}};/"
plant "trips start at 1" 1 "disarmed after configuration" \
    "s/trips_gray <= 16'd0;/trips_gray <= 16'd1;/"
plant "release trips while disarmed" 1 "release while disarmed is ignored" \
    "s/wire        trip       = active \&\& (|conditions);/wire        trip       = (active || release_edge) \&\& (|conditions);/"
plant "arm taken on a falling toggle only" 1 "first arm energizes within a window" \
    "s/wire       arm_edge       = core_seen\[1\] ^ core_last\[1\];/wire       arm_edge       = !core_seen[1] \&\& core_last[1];/"
plant "arm energizes at once" 1 "arm energizes at the next window boundary" \
    "/end else if (arm_edge \&\& !active) begin/{n;s/pending    <= 1'b1;/armed      <= 1'b1;/}"
plant "head wait ignores retirement" 1 "passed traffic for six windows does not trip" \
    "s/head_last \& head_now \& ~retired;/head_last \& head_now;/"
plant "no grace after a retirement" 1 "a frame retiring before its activity is seen does not trip" \
    "s/(activity_edge\[i\] \&\& !in_grace)/activity_edge[i]/"
plant "receive reset not gating activity" 1 "frames cut by a receive reset do not trip" \
    "s/wire start = rx_active\[i\] \&\& !active_last \&\& !rx_reset\[i\];/wire start = rx_active[i] \&\& !active_last;/"
plant "activity taken as a level" 1 "frames cut by a receive reset do not trip" \
    "s/wire start = rx_active\[i\] \&\& !active_last \&\& !rx_reset\[i\];/wire start = rx_active[i] \&\& !rx_reset[i];/"
plant "window flags cleared twice a window" 1 "stops shorter than a window do not trip" \
    "s/end else if (boundary) begin/end else if (boundary || window_count == 12'd1200) begin/"
plant "core heartbeat not checked" 1 "core_clk heartbeat trip" \
    "s/wire       core_stall    = .*/wire       core_stall    = 1'b0;/"
plant "cause kept through an arm" 1 "re-arm clears the cause and energizes at a boundary" \
    "/end else if (arm_edge \&\& !active) begin/{n;n;n;d}"
plant "transmit heartbeat not checked" 1 "tx_clk heartbeat trip" \
    "s/wire       tx_stall      = .*/wire       tx_stall      = 1'b0;/"
plant "head wait not checked" 1 "head wait trip" \
    "s/wire \[5:0\] head_stall    = .*/wire [5:0] head_stall    = 6'd0;/"
plant "receive stall not checked" 1 "receive stall trip" \
    "s/wire \[5:0\] receive_stall = .*/wire [5:0] receive_stall = 6'd0;/"
plant "pending arm ignores conditions" 1 "arm while a condition holds trips at the next boundary" \
    "s/wire        trip       = active \&\& (|conditions);/wire        trip       = armed \&\& (|conditions);/"
plant "PLL A lock not checked" 1 "PLL A lock trip" \
    "s/tx_stall, core_stall, release_edge};/tx_stall, core_stall, release_edge} \& ~17'h8;/"
plant "PLL B lock not checked" 1 "PLL B lock trip" \
    "s/tx_stall, core_stall, release_edge};/tx_stall, core_stall, release_edge} \& ~17'h10;/"
plant "release not checked" 1 "host release trip" \
    "s/tx_stall, core_stall, release_edge};/tx_stall, core_stall, 1'b0};/"
plant "arm wins over release" 1 "release wins over arm in one write" \
    "s/if (bus_write_data\[1\])/if (bus_write_data[1] \&\& !bus_write_data[0])/"
plant "command toggles take the core reset" 1 "core resets leave the watchdog state" \
    "s/            always @(posedge core_clk)\$/            always @(posedge core_clk or posedge core_reset)/;s/                if (command) begin/                if (core_reset) begin arm_toggle <= 1'b0; release_toggle <= 1'b0; end else if (command) begin/"
plant "trips crosses in binary" 1 "trips counter" \
    "s/trips_gray <= trips_next ^ (trips_next >> 1);/trips_gray <= trips_next;/"
plant "window of 5,200 cycles" 1 "stop to relays released within 10 ms with the relay's 5 ms" \
    "s/parameter WINDOW  = 2420/parameter WINDOW  = 5200/;s/reg  \[11:0\] window_count;/reg  [12:0] window_count;/"
plant "one relay energized while pending" 1 "relays move together" \
    "s/assign relay = {3{armed}};/assign relay = {armed, armed, armed | pending};/"
plant "unused inputs not sunk in the tap" 0 "lint bypass_watchdog, VARIANT 0" \
    "/wire unused_tap/,/rx_active};/d"
plant "tap relay 0 released" 0 "tap relays energized from configuration" \
    "s/assign relay = 3'b111;/assign relay = 3'b110;/"
plant "tap registers echo the address" 0 "tap registers read 0" \
    "s/bus_read_data <= 32'd0;\$/bus_read_data <= {16'd0, bus_address};/"
plant "tap relays follow PLL A" 0 "tap relays stay energized through stops" \
    "s/assign relay = 3'b111;/assign relay = {3{pll_a_lock}};/"

# Mutants are built and run JOBS at a time, then judged in order. PLANTS
# picks some by index (from 0).
selected=${PLANTS:-${!names[*]}}
for index in $selected; do
    dir="$build/plant_$index"
    mkdir -p "$dir"
    sed "${edits[$index]}" "$rtl/bypass_watchdog.v" > "$dir/bypass_watchdog.v"
    if cmp -s "$rtl/bypass_watchdog.v" "$dir/bypass_watchdog.v"; then
        echo "UNCHANGED" > "$dir/run.log"
        continue
    fi
    throttle
    (
        variant=${variants[$index]}
        if [[ "${checks[$index]}" == lint* ]]; then
            if lint "$dir/bypass_watchdog.v" "$variant" "$dir/lint.log"; then
                echo "PASS ${checks[$index]}" > "$dir/run.log"
            else
                echo "FAIL ${checks[$index]}" > "$dir/run.log"
            fi
        else
            compile "$dir/bypass_watchdog.v" "$variant" "$dir/build"
            simulate "$dir/build" "$dir/run.log" $slow
        fi
    ) &
done
wait

for index in $selected; do
    log="$build/plant_$index/run.log"
    if grep -qxF "UNCHANGED" "$log"; then
        result "${names[$index]} (edit does not apply)" fail
    elif grep -qxF "FAIL ${checks[$index]}" "$log"; then
        result "${names[$index]} detected by: ${checks[$index]}" pass
    else
        result "${names[$index]} undetected, wanted: ${checks[$index]}" fail
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
