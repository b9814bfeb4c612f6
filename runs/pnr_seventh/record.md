# Seventh place and route: wire demand and a block RAM floorplan

The netlists of the sixth record (RTL of commit cf494e8, unchanged since)
were placed again to find why they do not route, and then with every block
RAM bound to a floorplanned site. The floorplan halves the router's
overuse, but no run routed, so there is still no routed image, no routed
timing and no hold, crossing, capture or shell check for this netlist. The
picture (`placement_tap.png`) is the floorplanned tap of seed 1, placed.

## Commands

The netlists are those of `make synth-tap synth-inline` (RTL of cf494e8);
netlist C was synthesized from a checkout of 6bb9f66 with its own
`flow/synth.tcl`. Placement, the demand estimate and the router runs:

```
FLOORPLAN=constraints/block_ram_floorplan.csv FLOORPLAN_VARIANT=tap \
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json probe_top.json \
    --lpf constraints/probe.lpf --placer static --seed 1 --threads 3 \
    --timing-allow-fail --pre-place flow/floorplan.py --no-route --write placed.json
python3 flow/wire_demand.py placed.json
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json placed.json \
    --lpf constraints/probe.lpf --no-pack --no-place --timing-allow-fail \
    --report report.json --detailed-timing-report --write routed.json --sdf routed.sdf
```

Router2 ran in one command with the placement (`--router router2`,
`--router2-heatmap` for the map), the heap runs with `--placer heap
--placer-heap-cell-placement-timeout 0`, and the runs without a floorplan
without `--pre-place`.

## Cause

`flow/wire_demand.py` estimates the wire demand of a placed image: the
half-perimeter of every net in tiles, weighted for fanout. It was run on the
tap of the sixth record and on netlist C of commit 6bb9f66, which routed in
the third record at the same logic use, both placed now with the same tool
and seed (`--placer static --seed 1 --no-route`).

| Placed image | Logic sites | Block RAMs | Demand | Block RAM nets | Their demand | Tiles a block RAM net |
|---|---:|---:|---:|---:|---:|---:|
| netlist C, tap (routed in the third record) | 64,343 | 46 | 528,203 | 2,713 | 34,618 | 12.8 |
| cf494e8, tap | 63,830 | 200 | 967,313 | 10,398 | 364,312 | 35.0 |
| cf494e8, inline | 71,622 | 180 | 1,054,924 | 8,581 | 255,664 | 29.8 |

The current tap needs 1.83 times the wire of the netlist that routed, and
three quarters of the difference is in nets that reach a block RAM. At 200
of 208 block RAMs every site in the four block RAM rows (Y 22, 46, 70 and
82) is used, so the placer puts a unit's block RAMs wherever a site is free:
each port sequencer had its 13 block RAMs in three or four rows, the tap
export its 16 in all four, and the comparator's 64 tables were spread over
the die.

## Fix: block RAM floorplan

`flow/floorplan.py`, run by nextpnr as a `--pre-place` script, binds every
block RAM to the site that `constraints/block_ram_floorplan.csv` gives it
(specification, section 14.1): each unit's block RAMs together in one row
segment near its pins or its receive port, the shell's on the same sites in
both variants. The first table kept the two comparator halves in separate
rows. The second puts the two tables of one position side by side, because
the loader writes both from the same nine bits (`table_write_data` fans out
to two blocks), and frees the right of row 22 for a sequencer. The script
stops placement when a block RAM has no site or two share one; a table
without the bridge's row and one with the bridge moved onto receive port
1's site each stopped the run (exit 125):

```
floorplan: error: 5 block RAMs have no group, first bridge.command_fifo.storage.0.0
floorplan: error: site X33/Y22/EBR1 is given to receive[1].port.records.storage.0.0 and bridge.command_fifo.storage.0.0
```

The demand with the floorplan is listed below.

| Placed image | Demand | Block RAM nets' demand | Tiles a block RAM net | Largest tile |
|---|---:|---:|---:|---:|
| tap, no floorplan | 967,313 | 364,312 | 35.0 | 340 |
| tap, first table | 802,444 | 230,747 | 22.2 | 285 |
| tap, second table | 792,667 | 232,228 | 22.3 | 299 |
| inline, second table | 917,946 | 199,695 | 23.3 | 312 |

## Routing

Router2 ran on the floorplanned tap with `--threads 4` (the heap run with
3), and router1 on the placed images (`--no-pack --no-place`) and in
`make pnr-tap LOCKED=0`, which now uses router1 and the floorplan. The
overused wires of router2 after the iterations named are listed below.

| Run | Placer | iter 1 | iter 5 | Least (iteration) | Then |
|---|---|---:|---:|---:|---|
| sixth record, seed 1 | static | 120,687 | 64,571 | 64,571 (5) | 73,590 at 9 |
| first table, seed 1 | static | 106,786 | 34,670 | 29,080 (9) | 31,487 at 11, stopped |
| second table, seed 1 | static | 106,475 | 34,762 | 28,920 (9) | 29,446 at 10, stopped |
| second table, seed 1 | heap, cell timeout 0 | 106,699 | 33,481 | 27,310 (9) | 28,327 at 10, stopped |

```
Info:     iter=5 wires=1336701 overused=34762 overuse=35906 archfail=NA
Info:     iter=9 wires=1375828 overused=28920 overuse=29672 archfail=NA
Info:     iter=10 wires=1386784 overused=29446 overuse=30187 archfail=NA
```

Router1, single-threaded on the placed images, kept reducing the arcs left
on the floorplanned tap, where in the sixth record it had stalled with
201,259 left after 5,535 s, but it slowed as it went (from about 1 s to
60 s a batch of 1,000 arcs) and every run was stopped unfinished.
Its state when stopped is given below (arcs left of 301,404 for the tap and
331,128 for the inline unit).

| Run | Placement | Arcs left | After |
|---|---|---:|---:|
| sixth record, tap seed 3 | static, no floorplan | 201,259 | 5,535 s |
| tap, second table | static, `--threads 3` | 11,647 | 10,584 s |
| tap, second table, `make pnr-tap LOCKED=0` | static, `--threads 4` | 23,704 | 8,211 s |
| tap, second table | heap, cell timeout 0 | 94,368 | 3,025 s |
| inline, second table | static, `--threads 3` | 107,697 | 10,095 s |

```
Info:      21000 |    12633       8366 |  464   536 |    298689|       1.22      36.04|
Info:    1078000 |   428457     647105 |  595   405 |     11647|      60.75   10583.94|
```

The heap placer now legalises (with `--placer-heap-cell-placement-timeout 0`
and the block RAMs bound), but `--placer-heap-beta` 0.7 and 0.9 gave the same
placement, router2 met the same floor as after the static placer, and
router1 slowed on it sooner. The placer is therefore not the limit; the
netlist's wire demand is.

## Where the overuse lies

The router2 congestion map of the second table at iteration 6
(`--router2-heatmap`) puts the most overused wires in rows 43 to 50 and 65
to 69, beside block RAM rows 46 and 70 where the comparator's tables lie. By the
nets' driving unit the overuse of that iteration is spread as below.

| Unit | Share |
|---|---:|
| receive ports, all six | 16.6 % |
| comparator configuration (table loader) | 10.5 % |
| port sequencers, all six | 16.8 % |
| banks, both | 7.6 % |
| bank fronts, both | 5.9 % |
| rest | 42.6 % |

The single nets with the most overuse are the loader's broadcasts to the
288 table-bit compares (its step and entry decode, 100 to 144 each) and the
table byte enables, which reach all 64 tables. By demand, the receive ports'
own nets take 22 %, the sequencers' own 17 % and the sequencers' compare
offers to the classifier switch 9 % (264 bits from each of six ports).

## Placement estimates

The placer's timing estimates (MHz) are listed below. They are not routed
figures.

| Clock | Target | Tap, first table | Tap, second table | Tap, heap | Inline, second table |
|---|---:|---:|---:|---:|---:|
| `core_clk` | 100 | 62.58 | 67.07 | 65.80 | 63.12 |
| `sram_clk` | 75 | 61.92 | 65.07 | 69.91 | 67.24 |
| bridge clock | 100 | 133.94 | 126.82 | 107.41 | 120.39 |
| slowest receive clock | 125 | 109.61 | 85.62 | 101.70 | 94.31 |
| `tx_clk` (forwarder) | 125 | | | | 76.88 |

## Next fix

Router1 may still finish the floorplanned tap in a longer run: at its
last rate of about 3 arcs a second it needed about an hour more, if it did
not slow further. That run is the cheapest next step, but its timing would
still fail, as the estimates show. Routing with margin needs the demand cut at its source, not another placement: the
window memories of the port sequencers (eight block RAMs each, read 288
bits at a time for the compare offer), the compare offers that converge on
the classifier switch, and the comparator loader's broadcasts (a copy of
the step and entry decode for each group of positions).

## Not run

Routing to the end with either router, the hold check, the
crossing check, the half-period capture check, the shell lock and shell
check, the bitstream, and seeds 2 to 4.
