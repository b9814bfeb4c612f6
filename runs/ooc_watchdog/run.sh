#!/usr/bin/env bash
# ============================================================================
# run.sh  Out-of-context timing of the watchdog and MDIO master
# ============================================================================
# usage: run.sh [SEED ...]   (default seeds 1 and 2, two runs at once)
#        run.sh selftest    the MDIO master at a 400 MHz core_clk target,
#                           which the summary must report as failed
# BUILD and RTL_DIRECTORY override the result and source folders.

set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${BUILD:-$root/build/watchdog/ooc}
rtl=${RTL_DIRECTORY:-$root/rtl}
export TMPDIR=/tmp
mkdir -p "$build"

lpf=$here/clocks.lpf
designs="bypass_watchdog mdio_master"
if [ "${1:-}" = selftest ]; then
    build=$build/selftest
    mkdir -p "$build"
    lpf=$build/clocks_400.lpf
    echo 'FREQUENCY PORT "core_clk" 400 MHZ;' > "$lpf"
    designs=mdio_master
    set -- 1
fi

# ----------------------------------------------------------------- synthesis
if [ "$designs" != mdio_master ]; then
    yosys -q -l "$build/watchdog_synth.log" -p "
        read_verilog $rtl/sync_bits.v $rtl/bypass_watchdog.v
        chparam -set VARIANT 1 bypass_watchdog
        synth_ecp5 -nowidelut -top bypass_watchdog -json $build/bypass_watchdog.json
        tee -q -o $build/bypass_watchdog_stat.txt stat" || exit 1
fi

yosys -q -l "$build/mdio_synth.log" -p "
    read_verilog $rtl/sync_bits.v $rtl/mdio_master.v
    synth_ecp5 -nowidelut -top mdio_master -json $build/mdio_master.json
    tee -q -o $build/mdio_master_stat.txt stat" || exit 1

# ---------------------------------------------------------- place and route
seeds=("${@:-1 2}")
seeds=(${seeds[*]})
for design in $designs; do
    for seed in "${seeds[@]}"; do
        nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
            --json "$build/$design.json" --lpf "$lpf" --lpf-allow-unconstrained \
            --placer static --seed "$seed" --report "$build/${design}_$seed.json" \
            --log "$build/${design}_$seed.log" --quiet 2> "$build/${design}_$seed.err" &
        if (( $(jobs -r | wc -l) >= 2 )); then
            wait -n
        fi
    done
done
wait

# ------------------------------------------------------------------ summary
# Cells after synthesis (0 when a type is absent) and the clock results
# that nextpnr prints after routing
status=0
for design in $designs; do
    stat="$build/${design}_stat.txt"
    [ -s "$stat" ] || { echo "ERROR: no statistics for $design"; status=1; }
    echo "$design after synthesis:"
    for cell in LUT4 CCU2C TRELLIS_FF TRELLIS_DPR16X4 DP16KD; do
        count=$(awk -v cell="$cell" '$2 == cell {print $1}' "$stat" | tail -n 1)
        printf "    %-16s %s\n" "$cell" "${count:-0}"
    done
    for seed in "${seeds[@]}"; do
        log="$build/${design}_$seed.log"
        echo "$design, seed $seed, after routing:"
        awk '/Routing complete/ {routed = 1} routed && /Max frequency for clock/' "$log" \
            | sed 's/^Info: /    /'
        awk '/Routing complete/ {routed = 1} routed && /Max frequency for clock +.core_clk.: .*PASS/' "$log" \
            | grep -q . || { echo "ERROR: core_clk not met or not reported for $design, seed $seed"; status=1; }
        awk '/Routing complete/ {routed = 1} routed && /Max frequency/ && /FAIL/' "$log" | grep -q . && status=1
        grep -q "Program finished normally" "$log" || { echo "ERROR: nextpnr did not finish, $design, seed $seed"; status=1; }
    done
done
if [ "$lpf" != "$here/clocks.lpf" ]; then
    if [ $status -ne 0 ]; then
        echo "PASS selftest: the summary fails at 400 MHz"
        exit 0
    fi
    echo "FAIL selftest: the summary passed at 400 MHz"
    exit 1
fi
exit $status
