#!/bin/bash
# ============================================================================
# run.sh  Out-of-context synthesis and place and route of bank_front
# ============================================================================
# Usage: runs/ooc_front/run.sh [seed]. Outputs go to build/front/ooc, or to
# OUT. SYNTH=0 places and routes the netlist of an earlier run again. The
# front is timed inside ooc_front.v, which registers every port.

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
seed=${1:-1}
build=${OUT:-$root/build/front/ooc}
mkdir -p "$build"
export TMPDIR=/tmp

if [ "${SYNTH:-1}" != 0 ]; then
yosys -q -l "$build/yosys_front.log" -p "
    read_verilog $root/rtl/bank_front_fifo.v $root/rtl/bank_front.v
    synth_ecp5 -nowidelut -top bank_front
    tee -q -o $build/synth_stat.txt stat"
yosys -q -l "$build/yosys.log" -p "
    read_verilog $root/rtl/bank_front_fifo.v $root/rtl/bank_front.v $root/runs/ooc_front/ooc_front.v
    synth_ecp5 -nowidelut -top ooc_front -json $build/ooc_front.json"
fi

nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
    --json "$build/ooc_front.json" --freq 133 \
    --placer static --seed "$seed" --report "$build/report_$seed.json" \
    --detailed-timing-report --log "$build/nextpnr_$seed.log"
