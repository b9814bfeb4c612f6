# Fifth place and route: the split tap with router2

This record covers the attempts to lay out the tap after the changes of this
work (bank front end input, the bridge's domain-reset wait). None placed,
so there is no routed image, no timing after routing, no hold, crossing,
capture or shell check and no placement picture. The inline unit was packed
only: it does not fit the device.

## What was run

The tap netlist was synthesized with `flow/synth.tcl` and placed with the
options of `make pnr-tap LOCKED=0`, which now routes with router2 (router1
stalled with 360,464 arcs left in the fourth run):

```
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json probe_top.json \
    --lpf constraints/probe.lpf --placer static --seed N --router router2 \
    --timing-allow-fail --report report.json --detailed-timing-report \
    --write routed.json --sdf routed.sdf --textcfg probe_top.config
```

| Run | Netlist | Placer | Seeds | Outcome |
|---|---|---|---|---|
| A | bank front change only | static | 1, 2 | placement not finished after 96 min (seed 1) and 56 min (seed 2), both in strict legalisation of 83,925 cells; stopped |
| B | bank front change only | heap | 1 | `ERROR: Unable to find legal placement for cell 'manager.sequencer[2].unit.slot[10].bank_TRELLIS_FF_Q' of type 'TRELLIS_FF' after 10001 attempts` after 9 min |
| C | commit f653c50 (bridge change) | heap, `--placer-heap-cell-placement-timeout 0` | 1, 2 | no output after `Running main analytical placer.` for 60 min (the initial legalisation, which ended in the error of run B after 9 min with the attempt limit); stopped |

Run A reached its last analytical iteration with the overlap down to 10 %
of the logic cells and then did not leave strict legalisation:

```
Info: iter=637 steplen=2.009113 a=320.939117 penalty=[81.99, 81.99, 81.99, 81.99]
Info: overlap: COMB=10.0%, FF=1.4%, RAM=0.0%, MUL=0.0%
Info: Strict legalising 83925 cells...
```

The fourth run of commit 478ce91 legalised in the same placer after
1,358 s at the same fill.

## Utilization after packing (commit f653c50)

| Resource | Tap | Inline | Device |
|---|---|---|---|
| LUT4 sites (logic, carry, RAM) | 75,137 (89 %) | 84,177 (100 %) | 83,640 |
| RAMW LUTs | 3,526 | 3,730 | 20,910 |
| TRELLIS_COMB | 77,032 (92 %) | 87,132 (104 %) | 83,640 |
| TRELLIS_FF | 50,145 (60 %) | 55,659 (67 %) | 83,640 |
| DP16KD | 130 (62 %) | 108 (52 %) | 208 |

## Cause

The device is too full to legalise. The heap placer could not find a site
for a flip-flop in its initial legalisation, and the static placer's strict
legaliser does not converge. With the RAMW LUTs the tap uses 94 % of the
LUT sites. `runs/area_study/record.md` lists the cuts considered; none was made.
The bank-front and bridge changes add under 100 LUT4 and 60 flip-flops and
are not the cause.
