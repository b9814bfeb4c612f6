#!/bin/bash
# ============================================================================
# run.sh  Out-of-context synthesis and place-and-route of flow_bank
# ============================================================================
# Usage: runs/ooc_engine/run.sh [seed ...]. Synthesis runs once, then one
# place and route a seed, side by side, one core each. Outputs go to
# build/engine/ooc, or to OUT. SYNTH=0 places and routes the netlist of an
# earlier run again, and RTL_DIR selects another RTL tree.

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
seeds=${*:-1}
rtl=${RTL_DIR:-$root/rtl}
build=${OUT:-$root/build/engine/ooc}
mkdir -p "$build"
export TMPDIR=/tmp

# Only the 61 SRAM pins are real pins. They go to banks 6 and 4 in package
# order, and the core-side ports stay unplaced, which out-of-context allows.
python3 - "$build/flow_bank.lpf" <<'PY'
import json, sys
db = json.load(open('/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json'))
meta = {(m['row'], m['col'], m['pio']): m for m in db['pio_metadata']}
pins = [p for p, i in sorted(db['packages']['CABGA554'].items(),
                             key=lambda x: (x[1]['row'], x[1]['col'], x[1]['pio']))
        if meta[(i['row'], i['col'], i['pio'])].get('bank') in (6, 4)]
ports = (['sram_clk_pin', 'sram_ce_n', 'sram_we_n'] + ['sram_bw_n[%d]' % i for i in range(4)]
         + ['sram_addr[%d]' % i for i in range(18)] + ['sram_dq[%d]' % i for i in range(36)])
with open(sys.argv[1], 'w') as lpf:
    lpf.write('FREQUENCY PORT "sram_clk" 100 MHZ;\n')
    lpf.write('FREQUENCY PORT "core_clk" 133 MHZ;\n')
    for port, pin in zip(ports, pins):
        lpf.write('LOCATE COMP "%s" SITE "%s";\n' % (port, pin))
        lpf.write('IOBUF PORT "%s" IO_TYPE=LVCMOS33;\n' % port)
PY

if [ "${SYNTH:-1}" != 0 ]; then
yosys -q -l "$build/yosys.log" -p "
    read_verilog $rtl/flow_bank.v $rtl/flow_engine.v $rtl/flow_engine_queue.v \
                 $rtl/flow_engine_pending.v $rtl/sram_ctrl.v $rtl/async_fifo.v $rtl/sync_bits.v
    synth_ecp5 -nowidelut -top flow_bank -json $build/flow_bank.json
    tee -o $build/synth_stat.txt stat"
fi

for seed in $seeds; do
    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
        --json "$build/flow_bank.json" --lpf "$build/flow_bank.lpf" --lpf-allow-unconstrained \
        --placer static --seed "$seed" --report "$build/report_$seed.json" \
        --log "$build/nextpnr_$seed.log" > "$build/nextpnr_$seed.out" 2>&1 &
done

# every seed must finish and report both clocks
status=0
for job in $(jobs -p); do
    wait "$job" || status=1
done
for seed in $seeds; do
    grep -H "Max frequency for clock" "$build/nextpnr_$seed.log" | tail -n 2 || status=1
done
exit $status
