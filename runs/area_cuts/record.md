# Area cuts: both variants brought below the placement limit

Neither variant placed at commit ae34a5a (`runs/pnr_fifth/record.md`): the
tap packed to 89 % of the LUT4 sites plus its RAMW LUTs and the inline unit
to 104 %. This record covers the six cuts that followed. Every cut keeps the
behaviour of its unit at its ports, except the register read latencies and
the comparator timings given below, which the interface and the
specification now state.

## What was run

Each cut was synthesized with `make synth-tap synth-inline` (yosys,
`synth_ecp5 -nowidelut`, flattened) on its own against the tree of ae34a5a,
except the port counters, which were measured against 469b831. Sites are
LUT4 + 2 x CCU2C + 6 x DPR16X4 from `summary.txt`, the count the packer
fills. The out-of-context figures come from the run scripts of the units
(`runs/ooc_*/run.sh`, seeds side by side). The combined netlist was
synthesized and packed by `make pack-tap pack-inline` at commit cf494e8.

## Cuts

The sites each cut saved in the full flow are listed below.

| Cut | Tap | Inline | Block RAMs added (tap, inline) |
|---|---:|---:|---|
| comparator match tables in 64 block RAMs addressed by window bytes | 5,410 | 5,560 | 64, 64 |
| bank engine write queue as a 32-slot ring | 3,374 | 3,310 | 0, 0 |
| sequencer record stream tap-only, bank front end FIFO in block RAM, front and sequencer flags in LUT RAM | 1,831 | 1,948 | 2, 2 |
| port counters in a shared counter memory | 1,471 | 1,721 | 1, 1 |
| event counters' upper bits in block RAM, statistics lanes, tick count | 1,294 | 1,132 | 3, 3 |
| forwarder compares, policy host copy and forwarding counts in block RAM | 0 | 1,367 | 0, 2 |

The savings measured alone add up to 13,380 sites in the tap. The combined
tap synthesizes to 51,843 LUT4, 2,549 CCU2C and 821 DPR16X4, 61,867 sites
(74.0 % of 83,640), 13,270 fewer than at ae34a5a.

## Timing of the changed units

Out of context, against the units' targets (a third above their clocks):

| Unit | Target | Before | After |
|---|---|---|---|
| comparator array, 64 slots | 133 MHz | 149.08 (seed 1) | 145.84 / 144.32 (seeds 1, 2) |
| flow bank, `sram_clk` | 100 MHz | 100.41 / 100.26 / 93.94 / 94.96 | 101.90 / 103.21 / 100.77 / 101.71 |
| bank front | 133 MHz | 130.46 / 127.65 / 129.10 / 128.92 | 136.00 / 137.12 / 135.37 / 136.86 |
| port sequencer, tap | 133 MHz | 138.70 / 136.43 / 131.29 / 137.51 | 132.86 / 142.59 / 136.69 / 133.67 |
| flow registers and tick control | 133 MHz | 164.20 / 167.36 | 156.40 / 160.00 |
| statistics | 133 MHz | 120.61 / 119.39 | 154.39 / 152.74 |
| forwarder, `tx_clk` (heap placer) | 167 MHz | 119.53 / 113.02 | 136.86 / 131.93 |
| forwarder, `core_clk` (heap placer) | 133 MHz | 149.50 / 139.41 | 146.89 / 153.42 |

The sequencer's "before" column is the netlist with the sequencer and front
cuts, its "after" column adds the port counters. Its failing seed 1 ends at
`window_word_low` of the record stream, fed by a window block RAM's
clock-to-output (5.05 ns) and one LUT, a path that the port-counter change
did not touch. The bank engine's worst paths after the change are the push
compare into a ring slot's hit register (9.81 ns, seed 1) and the lane hits
into the overlay register (9.83 ns, seed 4). The comparator's worst
endpoints are `table_write_data` (0.66 ns of slack) and the slot RAM's
output register (0.59 ns).

## Checks

Each cut passed `make lint`, its unit suite and its planted defects, the
testbench CI set (46 of 46) and the 76 planted faults of `make -C tb
faults`. The combined tree (commit f29bdd2) passed lint, every unit suite and
the CI set (46 of 46).

## What stays open

- The port sequencer misses 133 MHz on one seed of four.
- The comparator's loader computes 288 table bits a cycle at about nine
  LUT4 each (2,592 LUT4). A read-modify-write of only the committed slot
  was estimated at about 1,300 LUT4 and 4,000 flip-flops less and was not
  built.
- Counter reads now wait for a sweep (33 and 48 `core_clk` cycles at most).
- The tap uses 200 of the 208 block RAMs.
- The equivalence of the new write queue and forwarder with the old ones
  was checked by random simulation outside the repository, not by proof.
