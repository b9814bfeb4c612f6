#!/bin/sh
# ============================================================================
# run.sh  Out-of-context synthesis and timing of comparator_array
# ============================================================================
# usage: run.sh SLOTS SEED [FREQUENCY_MHZ [RUN_NAME [PLACER]]]
# BUILD and RTL_DIRECTORY override the output and source folders.
set -e

slots=${1:-64}
seed=${2:-1}
frequency=${3:-133}
name=${4:-slots$slots}
placer=${5:-heap}

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
rtl=${RTL_DIRECTORY:-$root/rtl}
out=${BUILD:-$root/build/comparator/ooc}/$name
mkdir -p "$out"

# synthesis
if [ ! -f "$out/comparator_array.json" ] || [ -n "$RESYNTH" ]; then
    TMPDIR=/tmp yosys -q -l "$out/yosys.log" -p "
        read_verilog $rtl/reset_sync.v $rtl/comparator_array.v $rtl/comparator_config.v
        read_verilog $rtl/comparator_pipeline.v $rtl/comparator_slot_ram.v $rtl/comparator_table_ram.v
        read_verilog $here/comparator_array_ooc.v
        chparam -set SLOTS $slots comparator_array_ooc
        synth_ecp5 -top comparator_array_ooc -nowidelut -json $out/comparator_array.json
        tee -o $out/utilization.txt stat"
fi

# place and route
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
    --json "$out/comparator_array.json" --freq "$frequency" --seed "$seed" \
    --placer "$placer" --threads 1 --timing-allow-fail \
    --report "$out/report_seed$seed.json" --log "$out/nextpnr_seed$seed.log" \
    --sdf "$out/routed_seed$seed.sdf" -q

grep -E "Max frequency|TRELLIS_(COMB|FF|RAMW)|DP16KD" "$out/nextpnr_seed$seed.log" | tail -8

# endpoints within 1 ns of the target period
python3 "$root/runs/ooc_comparator/sdf_slack.py" "$out/routed_seed$seed.sdf" \
    "$(echo "scale=3; 1000 / $frequency" | bc)" 1.0 > "$out/slack_seed$seed.txt"
head -n 30 "$out/slack_seed$seed.txt"

# endpoints reached from the reset bridge and the local reset copies
python3 "$root/runs/ooc_comparator/sdf_slack.py" "$out/routed_seed$seed.sdf" \
    "$(echo "scale=3; 1000 / $frequency" | bc)" 100 \
    --from 'core_bridge|config_unit\.core_reset|(pipeline|loader|register)_reset' \
    > "$out/reset_slack_seed$seed.txt"
head -n 5 "$out/reset_slack_seed$seed.txt"
