#!/bin/sh
# ============================================================================
# run.sh  Out-of-context timing of the switches, merges and registers
# ============================================================================
# usage: run.sh UNIT [SEED ...]   (default seeds 1 2, placed side by side)
# UNIT is request_switch, classifier_switch, verdict_merge or registers
# (flow_registers with tick_control). RTL and OUT select sources and results.
set -e
cd "$(dirname "$0")"
unit=$1
shift || true
seeds=${*:-"1 2"}
rtl=${RTL:-../../rtl}
out=${OUT:-../../build/switches/ooc}/$unit
export TMPDIR=/tmp

top=$unit
case $unit in
    request_switch)    sources="$rtl/request_switch.v" ;;
    classifier_switch) sources="$rtl/round_robin_merge.v $rtl/classifier_switch.v" ;;
    verdict_merge)     sources="$rtl/round_robin_merge.v $rtl/verdict_merge.v" ;;
    registers)         sources="$rtl/flow_registers.v $rtl/tick_control.v ooc_registers.v"
                       top=ooc_registers ;;
    *)                 echo "usage: run.sh request_switch|classifier_switch|verdict_merge|registers [SEED ...]"
                       exit 2 ;;
esac

mkdir -p $out
rm -f $out/synth_stat.txt $out/$top.json
yosys -q -l $out/synth.log -p "
read_verilog $sources
synth_ecp5 -nowidelut -top $top -json $out/$top.json
tee -q -o $out/synth_stat.txt stat"

jobs_started=
for seed in $seeds; do
    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
        --json $out/$top.json --freq 133 --seed $seed --placer static \
        --report $out/report_$seed.json --detailed-timing-report \
        -l $out/pnr_$seed.log -q &
    jobs_started="$jobs_started $!"
done
status=0
for job in $jobs_started; do
    wait $job || status=1
done
grep -H "Max frequency for clock" $out/pnr_*.log
exit $status
