#!/usr/bin/env bash
# ============================================================================
# run.sh  Out-of-context synthesis and place-and-route of rx_port
# ============================================================================
# Usage: run.sh [seed ...]   (default seed 1; at most two seeds run at once)
# BUILD, RTL_DIRECTORY and PLACER (default static) override the defaults.

set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${BUILD:-$root/build/rx/ooc}
rtl=${RTL_DIRECTORY:-$root/rtl}
placer=${PLACER:-static}
export TMPDIR=/tmp
mkdir -p "$build"

# ----------------------------------------------------------------- synthesis
yosys -q -l "$build/yosys.log" -p "
    read_verilog $rtl/reset_sync.v $rtl/sync_bits.v $rtl/async_fifo.v
    read_verilog $here/rgmii_rx_ooc.v $rtl/rx_mac.v $rtl/crc64_xz.v
    read_verilog $rtl/parser.v $rtl/rx_port.v $here/rx_port_ooc.v
    synth_ecp5 -nowidelut -top rx_port_ooc -json $build/rx_port.json
    tee -o $build/utilization.txt stat" || exit 1

# ---------------------------------------------------------- place and route
seeds=("${@:-1}")
for seed in "${seeds[@]}"; do
    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
        --json "$build/rx_port.json" --lpf "$here/rx_port.lpf" --lpf-allow-unconstrained \
        --placer "$placer" --seed "$seed" --report "$build/report_$seed.json" \
        --sdf "$build/routed_$seed.sdf" \
        --log "$build/nextpnr_$seed.log" --quiet 2> "$build/nextpnr_$seed.err" &
    if (( $(jobs -r | wc -l) >= 2 )); then
        wait -n
    fi
done
wait

# ------------------------------------------------------------------ summary
rx_resets='rx_bridge|port\.mac[._]reset|port\.(parser|writer|fifo_write)_reset'
core_resets='core_bridge|port\.(fifo_read|split|drop)_reset'
status=0
for seed in "${seeds[@]}"; do
    echo "seed $seed"
    grep -E "Max frequency for clock|Device utilisation|(TRELLIS_COMB|TRELLIS_FF|DP16KD): +[0-9]+/|ERROR" \
        "$build/nextpnr_$seed.log" | sed 's/^Info: //'
    grep -q "Max frequency for clock 'core_clk'" "$build/nextpnr_$seed.log" 2> /dev/null \
        || { echo "ERROR: no timing result for seed $seed"; status=1; }

    # paths launched by the reset bridges and the local reset copies
    slack="$root/runs/ooc_comparator/sdf_slack.py"
    python3 "$slack" "$build/routed_$seed.sdf" 5.988 100 --from "$rx_resets" \
        > "$build/reset_slack_rx_$seed.txt" || { echo "ERROR: reset slack of rx_clk"; status=1; }
    python3 "$slack" "$build/routed_$seed.sdf" 7.518 100 --from "$core_resets" \
        > "$build/reset_slack_core_$seed.txt" || { echo "ERROR: reset slack of core_clk"; status=1; }
    echo "rx_clk reset paths, worst endpoint groups:"
    sed -n '2~2p' "$build/reset_slack_rx_$seed.txt" | head -n 4
    echo "core_clk reset paths, worst endpoint groups:"
    sed -n '2~2p' "$build/reset_slack_core_$seed.txt" | head -n 4
done
exit $status
