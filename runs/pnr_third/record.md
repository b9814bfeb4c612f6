# Third place and route: both variants, several seeds

Both variants were placed and routed on three netlists, each a step of the
flow manager's rework, to see where `core_clk` stands in the full device and
whether the shell is the same in both images. Every run used the committed
flow (`--placer static`, `--timing-allow-fail` because `core_clk` fails) and
four to seven runs went side by side, one core each.

| Netlist | Commit | Change against the one before |
|---|---|---|
| A | c25d9ad | pipelined flow manager that reaches line rate (64.9 MHz alone) |
| B | 75cb7a5 | FIFO down outputs without the reset input (commit 7ab2562) |
| C | 6bb9f66 | flow manager pick that loads only the fetch stage (88.8 MHz alone) |

## Command

    yosys -c flow/synth.tcl                          # VARIANT 0 and 1
    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json probe_top.json \
        --lpf constraints/probe.lpf --placer static --seed N --timing-allow-fail \
        --report report.json --detailed-timing-report --write routed.json \
        --textcfg probe_top.config
    python3 flow/crossings.py routed.json --timing report.json --lpf constraints/probe.lpf
    python3 flow/shell_check.py --netlists TAP.json INLINE.json --routed TAP/routed.json INLINE/routed.json

Each run took 35 to 40 minutes on the loaded machine, 20 to 25 of them in
the router.

## Utilization

Netlist B of the tap has 49,420 LUT4, 2,818 CCU2C, 43,997 flip-flops, 46
block RAMs and 1,329 DPR16X4 after synthesis, and packs to 64,412
TRELLIS_COMB (77 %) and 43,624 TRELLIS_FF (52 %). The inline unit differs by
15 TRELLIS_COMB.

## Timing

The routed maximum frequencies are listed below in MHz. Every clock except
`core_clk` meets its constraint in every run.

| Netlist | Variant, seed | `core_clk` (100) | `sram_clk` (75) | `bridge_clk` (100) | receive clocks (125) |
|---|---|---|---|---|---|
| A | tap, 1 | 59.13 | 98.57 | 119.52 | 162.9 to 178.1 |
| A | tap, 2 | 56.86 | 98.24 | 122.88 | 146.4 to 172.3 |
| A | inline, 1 | 56.15 | 99.45 | 119.19 | 149.5 to 175.8 |
| B | tap, 1 | 62.67 | 105.05 | 129.08 | 140.1 to 168.9 |
| B | tap, 2 | 67.56 | 107.97 | 113.64 | 136.9 to 166.9 |
| B | tap, 3 | 68.21 | 106.43 | 128.97 | 153.8 to 179.2 |
| B | inline, 1 | 69.91 | 102.81 | 122.17 | 154.2 to 179.1 |
| C | tap, 1 | 76.06 | 106.46 | 123.73 | 153.4 to 179.1 |
| C | tap, 2 | 72.08 | 100.61 | 108.00 | 135.8 to 180.2 |
| C | inline, 1 | 75.35 | 100.85 | 119.59 | 134.4 to 167.6 |

On netlist A the worst `core_clk` path still started at the core reset
register and ran through bank A's response FIFO down output into the flow
manager's pick, 16.91 ns with 13.42 ns of routing:

    Info:   clk-to-q  0.46  0.46 Source application_statistics.core_reset_TRELLIS_FF_Q.Q
    Info:    routing  3.37  3.83 Net core_reset (44,9) -> (44,71)
    Info:    routing  2.81  7.96 Net bank_down[0] (53,71) -> (81,51)

On netlist B no reset net is on a worst path any more. The worst `core_clk`
paths lie inside the flow manager, from the event registers and the result
queue through the pick to the read stage, 14.3 to 16.0 ns with 10.6 to 11.6 ns
of routing. The worst `sram_clk` paths are inside the bank engine's write
queue and buffer control.

    Info: Max frequency for clock                 '$glbnet$core_clk': 69.91 MHz (FAIL at 100.00 MHz)
    Info: Max frequency for clock                 '$glbnet$sram_clk': 102.81 MHz (PASS at 75.00 MHz)

On netlist C the worst `core_clk` paths start at the down outputs of the
crossing FIFOs (a receive port's `port_down`, bank A's response FIFO
handshake) and cross the device into the flow manager's ring flags and
decide stage, 13.15 to 13.87 ns with 9.4 to 11.5 ns of routing:

    Info: Max frequency for clock                 '$glbnet$core_clk': 76.06 MHz (FAIL at 100.00 MHz)
    core_clk 13.15 ns, routing 11.03 ns: receive[1].port.port_down -> manager.ring.flag_ports

## Cause and next fix

`core_clk` is set by the flow manager, which closes below 100 MHz even out
of context (88.8 MHz on netlist C). In the device its inputs add long routes:
the link state of every port and bank enters its decide logic straight from
the FIFO flops at the far side of the device. The next fixes are a register
on each `port_down` and `bank_down` at the manager's inputs, a running count
of free entries and waiting slots in place of the 32-bit count on the pick
path, and duplicated registers where the sequencer fans out to the entry
table.

## Crossings and shell

The crossing check passes on every routed image it was run on (tap and
inline of netlists A, B and C, seed 1): 91 crossings, 0 failing, the largest
pointer skew 0.535 ns (tap) and 0.558 ns (inline) against 7.0 ns on netlist C.

The shell check passes on netlists A, B and C: the four shell modules
(`rx_port`, `host_bridge` and both `flow_bank`) are identical cell for cell
in the tap and inline netlists, and all 444 pin cells sit on the same sites
in both routed images. Shell regions were not checked, because no region
constraint is used (see the second record).

    shell modules compared: 4
    regions: not checked, no floorplan given
    pin cells compared: 444
    RESULT: PASS

## Not checked

Hold is not reported by nextpnr 0.11.1 for this device. Seed 4, seed 3 of
netlists A and C and the inline unit's other seeds were not run, and no run was made without
`--timing-allow-fail`, since `core_clk` fails. The bitstream was not packed.

![placement](placement.png)

Placement of the tap, netlist C, seed 1. Colours: receive ports orange, flow
manager light blue, comparator array vermilion, statistics green, bank A
pink, bank B purple, bridge yellow.
