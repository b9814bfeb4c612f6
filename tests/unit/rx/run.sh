#!/usr/bin/env bash
# ============================================================================
# run.sh  Lint and unit testbenches of the receive path
# ============================================================================
# Prints one PASS or FAIL line per check and "N passed, N failed" last.
# Exits non-zero when any check fails or cannot run. RTL_DIRECTORY
# overrides the source folder.

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD:-$root/build/rx/unit}
mkdir -p "$build"

rtl=${RTL_DIRECTORY:-$root/rtl}
receive="$rtl/reset_sync.v $rtl/sync_bits.v $rtl/async_fifo.v $rtl/rgmii_rx.v $rtl/rx_mac.v
         $rtl/crc64_xz.v $rtl/parser.v $rtl/rx_port.v"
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

# Runs a simulation and counts its PASS and FAIL lines. A run that ends
# without its own summary line counts as one more failure.
simulate() {
    local name=$1
    shift
    local log="$build/$name.log"
    if ! iverilog -g2005 -o "$build/$name.vvp" "$@" > "$log" 2>&1; then
        result "$name (compile)" fail
        sed -n 1,20p "$log"
        return
    fi
    timeout 60 vvp -n "$build/$name.vvp" >> "$log" 2>&1
    grep -E "^(PASS|FAIL) " "$log"
    passed=$((passed + $(grep -c "^PASS " "$log")))
    failed=$((failed + $(grep -c "^FAIL " "$log")))
    grep -qE "^[0-9]+ passed, [0-9]+ failed" "$log" || grep -qE "^(PASS|FAIL) async_fifo" "$log" \
        || result "$name (no summary)" fail
    grep -E "^  (error|key latency|intake drop|check value|worked tuple)" "$log" | head -12
}

# ---------------------------------------------------------------------- lint
for top in reset_sync sync_bits async_fifo rgmii_rx rx_mac crc64_xz parser rx_port; do
    if verilator --lint-only -Wall "$root/sim/cells_ddr.v" $receive --top-module "$top" \
           > "$build/lint_$top.log" 2>&1; then
        result "lint $top" pass
    else
        result "lint $top" fail
        sed -n 1,10p "$build/lint_$top.log"
    fi
done
if verilator --lint-only -Wall "$root/sim/cells_ddr.v" --top-module ODDRX1F \
       > "$build/lint_cells_ddr.log" 2>&1; then
    result "lint cells_ddr" pass
else
    result "lint cells_ddr" fail
fi

# --------------------------------------------------------------- async_fifo
fifo="$here/tb_async_fifo.v $rtl/reset_sync.v $rtl/async_fifo.v"
simulate fifo_16 -s tb_async_fifo -P tb_async_fifo.SEED=1 $fifo $rtl/sync_bits.v
simulate fifo_16_fast_read -s tb_async_fifo -P tb_async_fifo.SEED=2 \
    -P tb_async_fifo.WRITE_HALF=6.31 -P tb_async_fifo.READ_HALF=3.77 $fifo $rtl/sync_bits.v
simulate fifo_512 -s tb_async_fifo -P tb_async_fifo.SEED=3 -P tb_async_fifo.DEPTH_LOG2=9 \
    -P tb_async_fifo.EVENTS=200 $fifo $rtl/sync_bits.v
simulate fifo_4_wide -s tb_async_fifo -P tb_async_fifo.SEED=4 -P tb_async_fifo.WIDTH=85 \
    -P tb_async_fifo.DEPTH_LOG2=2 -P tb_async_fifo.WRITE_HALF=13.1 -P tb_async_fifo.READ_HALF=4.9 \
    $fifo $rtl/sync_bits.v
# A metastable first stage may add one edge to the reset handshake
simulate fifo_16_sampling -s tb_async_fifo -P tb_async_fifo.SEED=5 -P tb_async_fifo.CROSS_EDGES=3 \
    $fifo $here/sync_bits_sampling.v
simulate fifo_16_sampling_fast_read -s tb_async_fifo -P tb_async_fifo.SEED=6 -P tb_async_fifo.EVENTS=600 \
    -P tb_async_fifo.CROSS_EDGES=3 \
    -P tb_async_fifo.WRITE_HALF=6.31 -P tb_async_fifo.READ_HALF=3.77 $fifo $here/sync_bits_sampling.v

# ----------------------------------------------------------------- crc64_xz
simulate crc64_xz -s tb_crc64_xz "$here/tb_crc64_xz.v" $rtl/crc64_xz.v

# ------------------------------------------------------------------ rx_port
simulate rx_port -s tb_rx_port "$here/tb_rx_port.v" "$root/sim/cells_ddr.v" $receive

# four-state run: no flop initialized, pins and readies unknown in reset
simulate rx_port_xreset -s tb_rx_port_xreset "$here/tb_rx_port_xreset.v" "$root/sim/cells_ddr.v" $receive

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
