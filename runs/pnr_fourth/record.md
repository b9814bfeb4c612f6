# Fourth place and route: the split flow manager

This run placed the tap of commit 478ce91, the first netlist with the flow
manager split into port sequencers and bank fronts and with every unit of
both variants built. It is the fourth attempt at `core_clk` after the three
runs with the central manager (`runs/pnr_first`, `pnr_second`,
`pnr_third`).

## What was run

The tap was synthesized with `flow/synth.tcl` and placed and routed by hand
with the options of `make pnr-tap LOCKED=0`: static placer, seed 1,
`--timing-allow-fail`, with the SDF written for the hold check. The shell
lock was not applied, because the lock file of netlist C no longer matches
the shell (the receive ports, bank engine and bridge changed), and this run
was meant to be the reference for a new one.

```
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json probe_top.json \
    --lpf constraints/probe.lpf --placer static --seed 1 --timing-allow-fail \
    --report report.json --detailed-timing-report --write routed.json \
    --sdf routed.sdf --textcfg probe_top.config
```

The inline unit was packed only. It does not fit the device and was not
placed.

## Utilization after packing

| Resource | Tap | Inline | Device |
|---|---|---|---|
| TRELLIS_COMB | 76,933 (91 %) | 87,060 (104 %) | 83,640 |
| TRELLIS_FF | 50,083 (59 %) | 55,526 (66 %) | 83,640 |
| DP16KD | 130 (62 %) | 108 (51 %) | 208 |

For comparison, netlist C of the third record packed to 64,343 TRELLIS_COMB
(76 %). The cells of each unit are in the specification, section 13.9.

## Result

Placement took 1,358 s. Its timing estimate was far below the targets:

```
Info: Max frequency for clock '$glbnet$core_clk': 52.36 MHz (FAIL at 100.00 MHz)
Info: Max frequency for clock '$glbnet$sram_clk': 78.86 MHz (PASS at 75.00 MHz)
Info: Max frequency for clock '$glbnet$bridge_clk$TRELLIS_IO_IN': 108.30 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock '$glbnet$phy_rxc[5]$TRELLIS_IO_IN': 80.26 MHz (FAIL at 125.00 MHz)
```

The other receive clocks were estimated at 83.59 to 141.96 MHz. The router
then started on 361,296 arcs and did not converge. After 10,000 iterations
and 1,318 s it still had 360,464 arcs to route, against about 1,000
iterations a second and 24 minutes in all for netlist C:

```
Info:       4000 |     3891        108 |  987    13 |    361292|     115.91     225.86|
Info:       5000 |     4875        124 |  984    16 |    361291|     245.42     471.27|
Info:      10000 |     8935       1064 |  993     7 |    360464|     250.37    1318.32|
```

The run was stopped unfinished, so there is no routed image, no
placement picture, no routed timing, hold or crossing check, and no shell
check for the split.

## Cause and next step

The device is too full. At 91 % of the logic sites the router cannot
resolve the congestion, and the placer stretched the design so far that
even the receive clocks, which met 125 MHz in every earlier run, are
estimated below it. The split flow manager takes about 28,000 LUT4 against
roughly 16,000 for the central manager it replaced, the banks grew by about
1,100 LUT4 each with the new engine order, and the inline unit adds a
forwarder of 8,144 LUT4 against the 4,000 of the unit table.

The next run goes at area before timing: the forwarder brought down to its
estimate, the port sequencers and bank fronts to the sizes they were given
(1,500 and 3,500 LUT4), and the request and classifier switches narrowed.
Both variants need to pack below about 80 % of the logic sites, as netlist C
did at 76 %, before a routed figure for `core_clk` can be read.
