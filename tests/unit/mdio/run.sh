#!/usr/bin/env bash
# ============================================================================
# run.sh  MDIO master lint and testbench, planted faults
# ============================================================================
# usage: run.sh          lint and testbench, one PASS or FAIL line per check
#        run.sh plant    every planted fault must make its check fail
# Prints "N passed, N failed" last and exits non-zero on any failure.
# RTL_DIRECTORY and BUILD override the source and result folders.

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${RTL_DIRECTORY:-$root/rtl}
build=${BUILD:-$root/build/watchdog/mdio}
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

# lint SOURCE LOG: Verilator lint of the master with every warning
lint() {
    verilator --lint-only -Wall --language 1364-2005 "$rtl/sync_bits.v" "$1" \
        --top-module mdio_master > "$2" 2>&1
}

# simulate SOURCE LOG [iverilog options]: builds and runs the testbench; the
# log must hold its summary line
simulate() {
    local source=$1 log=$2
    shift 2
    if ! iverilog -g2005 -Wall -Wno-timescale -o "$log.vvp" -s tb_mdio "$@" \
            "$rtl/sync_bits.v" "$source" "$here/phy_model.v" "$here/tb_mdio.v" > "$log" 2>&1; then
        echo "FAIL testbench build" >> "$log"
        return
    fi
    timeout 300 vvp -n "$log.vvp" >> "$log" 2>&1
    grep -qE "^[0-9]+ passed, [0-9]+ failed$" "$log" \
        || echo "FAIL no summary line (crash or time-out)" >> "$log"
}

# ------------------------------------------------------------------- checks

if [ "${1:-}" != plant ]; then
    if lint "$rtl/mdio_master.v" "$build/lint.log"; then
        result "lint mdio_master" pass
    else
        result "lint mdio_master" fail
        sed -n 1,10p "$build/lint.log"
    fi

    simulate "$rtl/mdio_master.v" "$build/tb_mdio.log"
    grep -E "^(PASS|FAIL) |^  " "$build/tb_mdio.log"
    passed=$((passed + $(grep -c "^PASS " "$build/tb_mdio.log")))
    failed=$((failed + $(grep -c "^FAIL " "$build/tb_mdio.log")))

    echo "$passed passed, $failed failed"
    [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
    exit
fi

# ----------------------------------------------------------- planted faults
# Each fault is a sed edit of a copy of mdio_master.v or a board skew given
# to the testbench. It passes when the check it names reports FAIL.

index=0

# plant NAME CHECK SED [iverilog options]
plant() {
    local name=$1 check=$2 edit=$3
    shift 3
    index=$((index + 1))
    local dir="$build/plant_$index"
    mkdir -p "$dir"
    sed "$edit" "$rtl/mdio_master.v" > "$dir/mdio_master.v"
    if [ -n "$edit" ] && cmp -s "$rtl/mdio_master.v" "$dir/mdio_master.v"; then
        result "$name (edit does not apply)" fail
        return
    fi
    if [ "$check" = "lint mdio_master" ]; then
        lint "$dir/mdio_master.v" "$dir/run.log" && echo "PASS lint mdio_master" > "$dir/run.log" \
            || echo "FAIL lint mdio_master" >> "$dir/run.log"
    else
        simulate "$dir/mdio_master.v" "$dir/run.log" "$@"
    fi
    if grep -qxF "FAIL $check" "$dir/run.log"; then
        result "$name detected by: $check" pass
    else
        result "$name undetected, wanted: $check" fail
    fi
}

plant "unused bits not sunk" "lint mdio_master" \
    "/wire unused_data/d"
plant "MDC idles high after reset" "idle after reset" \
    "s/            mdc            <= 1'b0;/            mdc            <= 1'b1;/"
plant "PHY reset ignores the power-up release" "PHY reset follows the power-up release" \
    "s/assign phy_reset_n = phy_reset_release_n \&\& !hold_reset;/assign phy_reset_n = !hold_reset;/"
plant "write data bytes swapped" "write frame" \
    "s/write_op ? bus_write_data\[15:0\]/write_op ? {bus_write_data[7:0], bus_write_data[15:8]}/"
plant "read bits sampled at the falling edge" "read frame at output delays 0, 150 and 300 ns" \
    "/sampled <= {sampled\[14:0\], mdio_seen};/d;s/frame     <= {frame\[61:0\], 1'b1};/frame     <= {frame[61:0], 1'b1}; sampled <= {sampled[14:0], mdio_seen};/"
plant "register address bit 0 dropped" "random writes reach their register and read back" \
    "s/bus_write_data\[25:21\], bus_write_data\[20:16\],/bus_write_data[25:21], {bus_write_data[20:17], 1'b0},/"
plant "no response never flagged" "absent PHY reads no response and all ones" \
    "s/no_response <= turnaround;/no_response <= 1'b0;/"
plant "command taken while busy" "busy, and a command written while busy is lost" \
    "s/if (busy) begin/if (1'b0) begin/"
plant "unused words read the command" "command readback, unused words read 0" \
    "s/default:   bus_read_data <= 32'd0;/default:   bus_read_data <= {5'd0, command};/"
plant "hold bit ignored" "PHY reset hold bit" \
    "s/assign phy_reset_n = phy_reset_release_n \&\& !hold_reset;/assign phy_reset_n = phy_reset_release_n;/"
plant "hold bit kept through a core reset" "core reset clears the hold bit and ends a frame" \
    "/            hold_reset     <= 1'b0;/d"
plant "MDC at 3.3 MHz" "MDC period, high and low times" \
    "s/parameter MDC_HALF = 25/parameter MDC_HALF = 15/"
plant "MDIO 245 ns late on the board" "MDIO setup to MDC" \
    "" -P tb_mdio.MDIO_DELAY=245.0
plant "MDC 245 ns late on the board" "MDIO hold from MDC" \
    "" -P tb_mdio.MDC_DELAY=245.0
plant "start field 00" "clause 22 frame format" \
    "s/{32'hFFFF_FFFF, 2'b01,/{32'hFFFF_FFFF, 2'b00,/"
plant "read turnaround driven as 10" "no contention on MDIO" \
    "s/write_op ? 2'b10 : 2'b11,/2'b10,/"
plant "MDC left high after a frame" "MDC low and MDIO released while idle" \
    "s/mdc       <= 1'b0;/mdc       <= bit_count == 6'd63;/"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
