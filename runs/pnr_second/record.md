# Second place and route of the full tap

The tap (`VARIANT = 0`, 64 slots) of commit 0979f06 was placed and routed on
the committed seed. Against the first run it carries the reworked bank
engine and the receive ports and comparator array with local reset copies.
Its flow manager is still the one of the first run, so this run measures the
shell and the banks with the old core.

## Command

    yosys -c flow/synth.tcl                                  # VARIANT=0, sources of 0979f06
    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json probe_top.json \
        --lpf constraints/probe.lpf --placer static --seed 1 --timing-allow-fail \
        --report report.json --detailed-timing-report --write routed.json
    python3 flow/crossings.py routed.json --timing report.json --lpf constraints/probe.lpf
    python3 flow/placement_png.py routed.json placement.png

`--timing-allow-fail` was needed because `core_clk` fails. The whole run took
36 minutes, 19 of them in the router (1,136 s against 3,976 s in the first
run).

## Utilization

Synthesis gave 48,514 LUT4, 2,745 CCU2C, 43,391 flip-flops, 46 block RAMs,
1,313 DPR16X4 and no multipliers (57,658 LUT4 in the first run). The packed
design is listed below.

| Resource | First run | This run | Of |
|---|---|---|---|
| TRELLIS_COMB | 71,642 (85 %) | 63,376 (75 %) | 83,640 |
| TRELLIS_FF | 48,779 | 43,018 | 83,640 |
| TRELLIS_RAMW | 1,181 | 1,313 | 10,455 |
| DP16KD | 46 | 46 | 208 |
| TRELLIS_IO | 245 | 245 | 365 |

## Timing

The routed figures of both runs are listed below. Every clock but
`core_clk` now meets its constraint.

| Clock | Constraint | First run | This run | Worst path of this run (routing share) |
|---|---|---|---|---|
| `core_clk` | 100 MHz | 59.08 | 67.07, fails | core reset register through the bank A response FIFO's down output and the manager's request sender to the decide stage, 14.91 ns (12.38 ns) |
| `sram_clk` | 75 MHz | 86.84 | 100.54 | SRAM reset register through a FIFO down output to the engine's response register, 9.95 ns (8.23 ns) |
| `phy_rxc[0]` | 125 MHz | 118.19 | 163.72 | MAC frame end, 6.11 ns |
| `phy_rxc[1]` | 125 MHz | 167.17 | 162.00 | record FIFO down to write accept, 6.17 ns |
| `phy_rxc[2]` | 125 MHz | 117.77 | 156.74 | record FIFO write accept, 6.38 ns |
| `phy_rxc[3]` | 125 MHz | 123.23 | 162.36 | record FIFO down to write accept, 6.16 ns |
| `phy_rxc[4]` | 125 MHz | 99.77 | 172.56 | record FIFO down to write accept, 5.80 ns |
| `phy_rxc[5]` | 125 MHz | 127.36 | 172.77 | record word select to the staging register, 5.79 ns |
| `bridge_clk` | 100 MHz | 113.43 | 125.98 | command FIFO data to a bridge output register, 7.94 ns |
| `wdog_clk` | 2.42 MHz | 249.19 | 225.28 | |

Lines from the report:

    Info: Max frequency for clock '$glbnet$phy_rxc[2]$TRELLIS_IO_IN': 156.74 MHz (PASS at 125.00 MHz)
    Info: Max frequency for clock                 '$glbnet$sram_clk': 100.54 MHz (PASS at 75.00 MHz)
    Warning: Max frequency for clock                 '$glbnet$core_clk': 67.07 MHz (FAIL at 100.00 MHz)
    Info:   clk-to-q  0.46  0.46 Source application_statistics.core_reset_TRELLIS_FF_Q.Q
    Info:    routing  4.38  4.84 Net core_reset (40,7) -> (56,66)

## Cause and next fix

The local reset copies removed the reset nets from the receive clocks, which
now meet with 25 % or more to spare, and the smaller banks brought the fill
from 85 % to 75 %. The worst paths of `core_clk` and `sram_clk` still start
at a domain's reset register, because the FIFO's down output took the reset
input combinationally, so the reset net reached the logic of every unit that
watches down. The FIFO sets its side's request at the same moment, so the
reset term was dropped from down in the next commit without changing its
behaviour. The rest of the `core_clk` path is the flow manager, which closes
at about 91 MHz alone in this version.

## Crossings

    91 crossings (13 FIFO read pointer, 26 FIFO reset handshake, 13 FIFO storage, 13 FIFO write pointer,
                  6 Gray counter, 2 asynchronous level, 10 reset bridge, 8 single bit)
    least skew margin: receive[2].port.drop_sync 0.584 ns against 7.000 ns
    0 failing crossings, 0 unchecked items
    RESULT: PASS

## Not checked

nextpnr 0.11.1 prints no hold analysis for this device, so hold was not
checked. Other seeds and the inline variant were not run on this netlist. A
floorplan with one region for each receive port, bank and the bridge was
tried on this netlist and on the first one. The static placer's strict
legalisation did not finish within 30 minutes with the regions in place, so
both runs were stopped and no region constraint is used.

![placement](placement.png)

Colours: receive ports orange, flow manager light blue, comparator array
vermilion, statistics green, bank A pink, bank B purple, bridge yellow.
