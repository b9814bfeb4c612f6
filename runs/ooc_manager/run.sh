#!/bin/sh
# ============================================================================
# run.sh  Out-of-context synthesis and timing of flow manager with statistics
# ============================================================================
# usage: run.sh [seed] [placer]   (RTL and OUT select sources and results)
set -e
cd "$(dirname "$0")"
rtl=${RTL:-../../rtl}
out=${OUT:-../../build/manager2/ooc}
seed=${1:-1}
placer=${2:-static}
mkdir -p $out
export TMPDIR=/tmp

if [ ! -f $out/ooc_manager.json ] || [ -n "$SYNTHESIZE" ]; then
    yosys -q -l $out/synth.log -p "
read_verilog $rtl/flow_manager_select.v $rtl/flow_manager_fifo.v $rtl/flow_manager_ring.v $rtl/flow_manager_registers.v $rtl/flow_manager.v $rtl/statistics.v ooc_manager.v
synth_ecp5 -nowidelut -top ooc_manager -json $out/ooc_manager.json
tee -q -o $out/synth_stat.txt stat"
fi

nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
    --json $out/ooc_manager.json --freq 133 --seed $seed --placer $placer --router router2 \
    --report $out/report_${placer}_$seed.json --detailed-timing-report \
    -l $out/pnr_${placer}_$seed.log
