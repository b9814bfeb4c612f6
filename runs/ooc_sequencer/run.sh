#!/bin/sh
# ============================================================================
# run.sh  Out-of-context timing of port_sequencer
# ============================================================================
# usage: run.sh [SEED ...]   (default seeds 1 2, placed side by side)
# VARIANT selects the tap (0, default) or inline (1) build, RTL and OUT the
# source and result folders. SYNTH=0 places the netlist of an earlier run.
set -e
cd "$(dirname "$0")"
seeds=${*:-"1 2"}
variant=${VARIANT:-0}
rtl=${RTL:-../../rtl}
out=${OUT:-../../build/sequencer3/ooc}/variant$variant
export TMPDIR=/tmp
mkdir -p $out

if [ "${SYNTH:-1}" != 0 ]; then
    rm -f $out/port_sequencer.json $out/synth_stat.txt
    yosys -q -l $out/synth.log -p "
        read_verilog $rtl/port_sequencer.v $rtl/port_sequencer_memory.v
        chparam -set VARIANT $variant port_sequencer
        synth_ecp5 -nowidelut -top port_sequencer -json $out/port_sequencer.json
        tee -q -o $out/synth_stat.txt stat"
fi

jobs_started=
for seed in $seeds; do
    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
        --json $out/port_sequencer.json --freq 133 --seed $seed --placer static \
        --report $out/report_$seed.json --detailed-timing-report --sdf $out/routed_$seed.sdf \
        -l $out/pnr_$seed.log -q &
    jobs_started="$jobs_started $!"
done
status=0
for job in $jobs_started; do
    wait $job || status=1
done
for seed in $seeds; do
    grep -H "Max frequency for clock" $out/pnr_$seed.log
done
exit $status
