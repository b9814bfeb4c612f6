# Sixth place and route: both variants placed after the area cuts

Both variants of commit cf494e8 were placed on the device, the inline unit
for the first time. Neither was routed: every router run was stopped
unfinished, so there is no routed image, no routed timing and no hold,
crossing, capture or shell check for this netlist. The placement pictures
(`placement_tap.png`, `placement_inline.png`, seed 1) are from the placed
images.

## What was run

The netlists come from `make pack-tap pack-inline` at cf494e8
(`runs/area_cuts/record.md`). Place and route ran through `make pnr-tap
pnr-inline LOCKED=0 SEED=n`, which now passes `--threads 4`, with router2
unless noted:

```
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json probe_top.json \
    --lpf constraints/probe.lpf --placer static --seed N --router router2 \
    --threads 4 --timing-allow-fail --report report.json --detailed-timing-report \
    --write routed.json --sdf routed.sdf --textcfg probe_top.config
```

The pictures come from the same command with `--no-route --write
placed.json` on seed 1, and `flow/placement_png.py placed.json`. The heap
placer (`--placer heap`, tap seed 4 and inline seed 3) was tried once more.
The shell lock was not applied, because `constraints/shell_lock.txt` is not
in the tree (README, known issues).

## Utilization after packing

The packed designs are listed below.

| Resource | Tap | Inline | Device |
|---|---:|---:|---:|
| TRELLIS_COMB | 63,830 (76 %) | 71,622 (86 %) | 83,640 |
| TRELLIS_FF | 47,070 (56 %) | 52,537 (63 %) | 83,640 |
| TRELLIS_RAMW | 821 | 873 | 10,455 |
| DP16KD | 200 (96 %) | 180 (87 %) | 208 |

## Placement

The static placer legalised both variants: the tap in about 10 minutes and
the inline unit in about 18, against 96 minutes without an end for the tap
of the fifth record. The heap placer still stops in its first legalisation,
for example:

```
ERROR: Unable to find legal placement for cell 'comparator.config_unit.application_data_TRELLIS_FF_Q_32' of type 'TRELLIS_FF' after 10001 attempts
```

The placer's timing estimates (MHz) are listed below. They are not routed
figures.

| Clock | Target | Tap s1 | Tap s2 | Tap s3 | Inline s1 | Inline s2 |
|---|---:|---:|---:|---:|---:|---:|
| `core_clk` | 100 | 63.14 | 63.22 | 68.05 | 61.47 | 48.88 |
| `sram_clk` | 75 | 71.30 | 73.18 | 70.76 | 67.24 | 71.45 |
| bridge clock | 100 | 81.85 | 101.13 | 87.85 | 66.13 | 82.79 |
| slowest receive clock | 125 | 86.15 | 87.76 | 91.17 | 73.68 | 67.32 |
| `tx_clk` (forwarder) | 125 | | | | 79.52 | 77.27 |

## Routing

No router run finished. The state of each when it was stopped is given
below.

| Run | Router | State when stopped |
|---|---|---|
| tap s1, s2 | router2 | after 9 iterations and about 100 minutes: 73,590 and 77,647 wires overused |
| tap s3 | router1 | after 380,000 iterations and 5,535 s of routing: 201,259 of 301,404 arcs left |
| inline s1 | router2 | after 11 iterations and about 90 minutes: 107,158 wires overused |
| inline s2 | router1 | after 574,000 iterations and 4,757 s of routing: 182,059 of 331,128 arcs left |

Router2 reduced the overuse over its first five iterations and then let it
grow again (tap, seed 1):

```
Info:     iter=1 wires=1291589 overused=120687 overuse=151323 archfail=NA
Info:     iter=5 wires=1406457 overused=64571 overuse=69578 archfail=NA
Info:     iter=9 wires=1460304 overused=73590 overuse=79055 archfail=NA
```

Router1 slowed as it went, from about 1.3 s to over 20 s a batch of 1,000
arcs (tap, seed 3):

```
Info:      21000 |     6058      14941 |  292   708 |    293864|       0.78      25.06|
Info:     380000 |   122697     257302 |  490   510 |    201259|      39.97    5534.69|
```

## Congestion

The placed tap of seed 1 was routed again with `--router2-heatmap` for two
router2 iterations (`--no-place` on the placed image) to see where the
overuse lies. Its overuse is spread over every unit, as the share of the
overused wires by the nets' units shows:

| Unit | Share of overuse |
|---|---:|
| comparator array | 13 % |
| bank engines, both | 15 % |
| port sequencers, all six | 18 % |
| receive ports, all six | 18 % |
| bank fronts, both | 8 % |
| rest | 28 % |

It peaks in the centre of the die (columns 60 to 71, rows 45 to 56). The
most congested single nets after the constant nets are the comparator
loader's broadcasts (the byte-value step bits, their decoded terms and the
capture enables, 200 to 380 overused wires each), which reach all 288
table-bit compares. No single unit or net explains the failure to route.

The tap of the first record routed at 85 % of the logic sites and 46 block
RAMs. This one is smaller (76 %) and does not route, so the split manager's
wide links (windows and keys of six ports to two fronts and the array),
which that netlist did not have, are the likely difference. The placement
estimates show the same shape as before: `core_clk` near 63 MHz, and the
receive ports whose logic is spread over the die (ports 2 to 5 in the tap)
below 100 MHz.

## Not run

Routing to the end, the hold check, the crossing check, the half-period
capture check, the shell lock and shell check, the bitstream, and seeds 4
of the static placer.
