#!/usr/bin/env bash
# ============================================================================
# run.sh  Out-of-context synthesis and place-and-route of inline_forward
# ============================================================================
# Usage: run.sh [seed ...]   (default seeds 1 and 2, run at once)
# BUILD, RTL_DIRECTORY, PLACER (default static) and LIMIT (seconds a seed,
# default 5400) override the defaults.

set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${BUILD:-$root/build/forward/ooc}
rtl=${RTL_DIRECTORY:-$root/rtl}
placer=${PLACER:-static}
limit=${LIMIT:-5400}
export TMPDIR=/tmp
mkdir -p "$build"

# ----------------------------------------------------------------- synthesis
# The ODDRX1F cells of tx_mac are retyped to a fabric stand-in, because out
# of context there are no pads to pack them into.
yosys -q -l "$build/yosys.log" -p "
    read_verilog $rtl/reset_sync.v $rtl/sync_bits.v
    read_verilog $rtl/inline_forward.v $rtl/inline_forward_buffer.v $rtl/inline_forward_ram.v
    read_verilog $rtl/inline_forward_queue.v $rtl/inline_forward_verdicts.v
    read_verilog $rtl/inline_forward_counters.v $rtl/tx_mac.v $rtl/policy_table.v
    read_verilog $here/oddrx1f_ooc.v $here/inline_forward_ooc.v
    chtype -map ODDRX1F oddrx1f_ooc
    synth_ecp5 -nowidelut -top inline_forward_ooc -json $build/forward.json
    tee -o $build/utilization.txt stat" || exit 1

# ---------------------------------------------------------- place and route
seeds=("${@:-1 2}")
seeds=(${seeds[*]})
for seed in "${seeds[@]}"; do
    timeout "$limit" nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
        --json "$build/forward.json" --lpf "$here/inline_forward.lpf" --lpf-allow-unconstrained \
        --placer "$placer" --seed "$seed" --report "$build/report_$seed.json" \
        --log "$build/nextpnr_$seed.log" --quiet > "$build/nextpnr_$seed.out" 2>&1 &
done
wait

# ------------------------------------------------------------------ summary
status=0
grep -E "^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD)$" "$build/utilization.txt" | tail -n 5
for seed in "${seeds[@]}"; do
    echo "seed $seed"
    grep -E "Max frequency for clock|(TRELLIS_COMB|TRELLIS_FF|TRELLIS_RAMW|DP16KD): +[0-9]+/|ERROR" \
        "$build/nextpnr_$seed.log" | sed 's/^Info: //'
    for clock in "tx_clk" "core_clk" "rx_clk\[0\]" "rx_clk\[5\]"; do
        grep -q "Max frequency for clock *'$clock'" "$build/nextpnr_$seed.log" 2> /dev/null \
            || { echo "ERROR: no timing result for $clock on seed $seed"; status=1; }
    done
    grep -q "FAIL at" "$build/nextpnr_$seed.log" && status=1
done
exit $status
