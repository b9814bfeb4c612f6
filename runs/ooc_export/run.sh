#!/bin/sh
# ============================================================================
# run.sh  Out-of-context timing of tap_export and host_bridge
# ============================================================================
# usage: run.sh [SEED ...]   (default seeds 1 2, placed side by side)
# RTL and OUT override the source and result folders. SYNTH=0 places the
# netlists of an earlier run.
set -e
cd "$(dirname "$0")"
seeds=${*:-"1 2"}
rtl=${RTL:-../../rtl}
out=${OUT:-../../build/export/ooc}
export TMPDIR=/tmp
mkdir -p $out

# -------------------------------------------------------------- synthesis
if [ "${SYNTH:-1}" != 0 ]; then
    rm -f $out/tap_export.json $out/host_bridge.json $out/*_stat.txt
    yosys -q -l $out/synth_export.log -p "
        read_verilog $rtl/tap_export.v
        synth_ecp5 -nowidelut -top tap_export -json $out/tap_export.json
        tee -q -o $out/tap_export_stat.txt stat"
    yosys -q -l $out/synth_bridge.log -p "
        read_verilog $rtl/host_bridge.v $rtl/async_fifo.v $rtl/sync_bits.v
        synth_ecp5 -nowidelut -top host_bridge -json $out/host_bridge.json
        tee -q -o $out/host_bridge_stat.txt stat"
fi

# ------------------------------------------------------- place and route
# Every clock at 133 MHz, a third above its 100 MHz. The bridge registers its
# pins in I/O cells, which nextpnr packs only on real pads, so it is placed
# as a whole chip with the bridge pins of the probe's constraints and every
# other port on a free pad.
sed -n '/"bridge_\(data\|be\|txe_n\|rxf_n\|wr_n\|rd_n\|oe_n\|clk\)/p' ../../constraints/probe.lpf \
    | grep -v FREQUENCY | sed 's/"bridge_clk"/"host_clk"/' > $out/host_bridge.lpf
echo 'FREQUENCY PORT "host_clk" 133 MHZ;' >> $out/host_bridge.lpf
echo 'FREQUENCY PORT "core_clk" 133 MHZ;' >> $out/host_bridge.lpf

status=0
for unit in tap_export host_bridge; do
    if [ $unit = tap_export ]; then
        placement="--out-of-context --freq 133"
    else
        placement="--lpf $out/host_bridge.lpf --lpf-allow-unconstrained"
    fi
    jobs_started=
    for seed in $seeds; do
        nextpnr-ecp5 --85k --package CABGA554 --speed 7 $placement \
            --json $out/$unit.json --seed $seed --placer static \
            --report $out/${unit}_report_$seed.json --detailed-timing-report \
            -l $out/${unit}_pnr_$seed.log -q &
        jobs_started="$jobs_started $!"
    done
    for job in $jobs_started; do
        wait $job || status=1
    done
done

for unit in tap_export host_bridge; do
    for seed in $seeds; do
        grep -H "Max frequency for clock" $out/${unit}_pnr_$seed.log || status=1
    done
done
exit $status
