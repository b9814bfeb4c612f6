# Out-of-context timing of flow_bank

`flow_bank` (request and response FIFOs, flow engine, SRAM controller) was
synthesized alone and placed and routed out of context, with `sram_clk`
constrained to 100 MHz (a third above its 75 MHz) and `core_clk` to 133 MHz.
The 61 SRAM pins are placed in banks 6 and 4 in package order by the run
script, because IOLOGIC registers pack only into pin-constrained cells. The
core-side ports are not pins, which needs `--lpf-allow-unconstrained`.

## Command

```
runs/ooc_engine/run.sh 1 2                            # synthesis, then seeds 1 and 2
```

The script runs `yosys` (`synth_ecp5 -nowidelut -top flow_bank`) once and
then `nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --lpf
flow_bank.lpf --lpf-allow-unconstrained --placer static --seed N` for each
seed side by side, with TMPDIR=/tmp and one core for each seed. It fails
when a seed fails or reports no clock. `OUT` and `RTL_DIR` move the outputs
and the RTL tree, and `SYNTH=0` places an earlier netlist again. The runs
before the static placer used the default placer, and the runs up to run 20
took one seed a call (`SYNTH=0 runs/ooc_engine/run.sh N` for the others).

## Write order for the verdict budget, tree of commit db4ef0a

The engine was changed on commit db4ef0a so that a waiting lookup goes ahead
of queued writes until the write queue of 26 words is full and takes the read
port from a free sweep visit, a lookup result leaves ahead of its flow ends,
and the SRAM I/O registers take the reset through their data inputs. Its
netlist meets the 100 MHz target for `sram_clk` on both seeds, by 0.41% and
0.26%, and `core_clk` passes on both.

| Seed | `sram_clk` | `core_clk` |
|---|---|---|
| 1 | 100.41 MHz (PASS) | 144.15 MHz (PASS) |
| 2 | 100.26 MHz (PASS) | 191.50 MHz (PASS) |

```
Info: Max frequency for clock 'sram_clk': 100.41 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock 'sram_clk': 100.26 MHz (PASS at 100.00 MHz)
```

Synthesis of the bank is compared below with the netlist of commit dbe5e94.

| Cell | Before | After |
|---|---|---|
| LUT4 | 6,664 | 7,785 |
| CCU2C | 122 | 122 |
| TRELLIS_FF | 4,088 | 4,786 |
| TRELLIS_DPR16X4 | 88 | 88 |
| DP16KD | 6 | 6 |

Seed 1 packs into 8,667 TRELLIS_COMB, 4,654 TRELLIS_FF and 88 TRELLIS_RAMW.
All 61 SRAM pins keep their I/O registers (48 IOLOGIC and 13 SIOLOGIC), the
DQ capture registers included, which lost their reset with the output
registers.

Size. The write queue grew from 16 to 26 words and its merge tree now uses
31 of its 32 leaves, which accounts for most of the 1,121 LUT4 and 698
flip-flops added. The 6,000 LUT4 aim is missed by 1,785.

Timing. The first netlist closed at 68.83 and 69.15 MHz (run 21). The slot
decision waited for the request register head to be a lookup with an
operation slot and a buffer free, and the start of the next read waited for
the slot decision, so the chain ran from `initializing` through the slot
decision, the end of the read and `start_read` into the buffer registers.
Writes are now held for a lookup at the head alone, and a flag beside each
request entry marks a lookup. The abandon of a visit takes effect one cycle
later, which nothing can observe because the lookup that took over reads for
six cycles. The end of a lookup's or a forced visit's read and the start of a
visit are worked out from registers, with a registered flag for 255 lookups.
The initialization flag has three local copies, and a flag beside the oldest
operation marks an abandoned visit. The lookup still takes the next slot and
the result still leaves 12 cycles after the first read.

The critical path on both seeds is now the merge lane tree, from the
registered queue matches to the overlay register, 9 LUT levels.

```
Info:   clk-to-q  0.46  0.46 Source engine.write_queue.entry_hit_TRELLIS_FF_Q_10.Q
Info:      setup  0.00  9.96 Source engine.write_queue.overlay_data_TRELLIS_FF_Q_3.DI
Info: 2.12 ns logic, 7.84 ns routing
```

| Run | Change | `sram_clk`, seeds 1 and 2 | Critical path |
|---|---|---|---|
| 21 | new write order, queue of 26, abandon, result first, synchronous pin reset | 68.83, 69.15 MHz | `initializing`, held writes for a startable lookup, slot decision, end of read, `start_read` |
| 22 | writes held for a lookup at the head alone | 72.63, 74.65 MHz | slot decision, end of read, accept, abandon into the sweep bucket |
| 23 | lookup flag per request entry, abandon effects a cycle late, end of an urgent read from registers | 72.74, 86.11 MHz | slot decision, end of read, visit start, accept, `start_read` |
| 24 | visit start from registers, forced-visit flag | 98.00, 94.95 MHz | oldest operation, abandoned-buffer lookup, load, operation queue; `initializing` into the slot decision |
| 25 | three copies of the initialization flag, abandoned flag beside the oldest operation | 100.41, 100.26 MHz | merge lane tree |

Runs 21 to 24 failed the target and are kept as a record only. Not checked
in this section: other seeds, so the 0.3% margin may not hold for every
placement, the falling-edge capture path and the pin timing (as below), and
the full tap with this netlist.

## Earlier result of commit dbe5e94

The 100 MHz target for `sram_clk` is met on all four seeds, with 6.6% to
12.7% to spare, and `core_clk` passes on all of them. The table compares the
last netlist of the earlier record, placed with the default placer as
recorded then and again with the static placer, with the current one.

| Seed | Before, default placer | Before, static placer | After, static placer | `core_clk` after |
|---|---|---|---|---|
| 1 | 90.11 MHz (FAIL) | 83.04 MHz (FAIL) | 112.74 MHz (PASS) | 193.61 MHz (PASS) |
| 2 | 96.35 MHz (FAIL) | 95.29 MHz (FAIL) | 108.10 MHz (PASS) | 185.87 MHz (PASS) |
| 3 | not run | 94.64 MHz (FAIL) | 106.60 MHz (PASS) | 177.53 MHz (PASS) |
| 4 | not run | 94.60 MHz (FAIL) | 108.35 MHz (PASS) | 186.57 MHz (PASS) |

```
Info: Max frequency for clock 'sram_clk': 112.74 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock 'core_clk': 193.61 MHz (PASS at 133.01 MHz)
Info: Max frequency for clock 'sram_clk': 106.60 MHz (PASS at 100.00 MHz)
```

Synthesis of the bank is compared below.

| Cell | Before | After |
|---|---|---|
| LUT4 | 10,792 | 6,664 |
| TRELLIS_FF | 7,149 | 4,088 |
| CCU2C | 106 | 122 |
| TRELLIS_DPR16X4 | 22 | 88 |
| DP16KD | 6 | 6 |

Seed 1 packs into 7,546 TRELLIS_COMB, 3,956 TRELLIS_FF and 88 TRELLIS_RAMW,
and every one of the 61 SRAM pins keeps its I/O register (`IOLOGIC
component ... connected to PIO Bel` for all 61).

The lookup takes 12 `sram_clk` cycles from the engine taking the request to
the result entering the response FIFO, against 16 before, as measured by the
engine unit testbench (`lookup latency: 12 to 24 sram_clk cycles`, the
maximum with queued work ahead of it). A lookup that deleted an expired way
took 14 on that netlist, because its flow end response went first. With the
write order above, its result goes first and it takes 12 as well.

## Causes and fixes

Size. The pending table held 16 whole bucket images in flip-flops with an
enable per lane (3,244 LUT4 and 3,728 flip-flops). Entries of one bucket
always hold the same image, so they now share one slot of a 16 x 216 LUT RAM,
and a commit rewrites at most one slot with its whole written image. The
write queue shifted with three write sources per entry (4,416 LUT4). Word b
of a group now enters the queue one cycle after word a from a holding
register, so each entry has one source (2,621 LUT4). A commit writes its
whole image into a bucket buffer instead of lane by lane. The lane tree of
the merge (about 1,100 LUT4) was kept, because a one-hot form of it
synthesized larger, so the 6,000 LUT4 aim is missed by 664.

Timing. The slot scheduler, the commit and the read return no longer take
the link flush: a read issued in the flush cycle is dropped with its return
tag, and the commit is armed from `link_down` itself. Sweep and lookup
reads are told apart by a register, the burst state is a register, and the
last read word is flagged a cycle ahead, so the pop and `start_read` nets
are two levels shorter. The six comparisons that find the oldest way moved
from the choose stage into the check stage. The pushed group is selected by
registers alone, so the late commit only gates the final match. Each block
takes its own registered copy of the reset and of the link flush (kept
apart with `keep`), and the data registers have no reset.

Latency. The slot decision goes straight to the I/O registers (one cycle).
A read operation loads in the cycle its last word arrives (one cycle). The
words are read in the order 4, 5, 0, 1, 2, 3 and checked as they arrive
against the fields of the operation that owns the buffer, so a lookup whose
buffer no commit rewrote skips the check stage (one cycle). A lookup result
without flow ends leaves in the choose cycle when the output is free and
the commit is sure to follow (one cycle).

## Remaining critical paths

Seed 1 ends in the merge: the bucket of the pushed group, its word select
and the combined lanes, into the overlay register.

```
Info:   clk-to-q  0.46  0.46 Source engine.x_bucket_TRELLIS_FF_Q_11.Q
Info:      setup  0.00  8.87 Source engine.write_queue.overlay_data_TRELLIS_FF_Q_26.DI
Info: 1.92 ns logic, 6.95 ns routing
```

Seed 3 ends in the issue stage: the slot decision, the last read word, the
buffer and sweep conditions and `start_read` into the read registers.

```
Info:   clk-to-q  0.46  0.46 Source engine.issue_write_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_CE_TRELLIS_FF_CE_Q_TRELLIS_FF_Q_1.Q
Info:    routing  1.28  9.05 Net engine.start_read (38,76) -> (38,65)
Info: 2.12 ns logic, 7.26 ns routing
```

## First netlist

The first netlist missed the 100 MHz target by 3.7% on the better seed and
11% on the other, with the write queue merge and the clock enables of the
queue entries on the critical paths.

```
ERROR: Max frequency for clock 'sram_clk': 96.35 MHz (FAIL at 100.00 MHz)
Info: Max frequency for clock 'core_clk': 143.47 MHz (PASS at 133.01 MHz)
```

## Runs

Each run below fixed the critical path of the run before it. The Fmax is that
of seed 1 unless noted.

| Run | Change | `sram_clk` Fmax | Critical path |
|---|---|---|---|
| 1 | first netlist | placement estimate 38.99 MHz, routing stopped | synthesis gave 44,300 LUT4: the pending table updated lanes through variable part-selects |
| 2 | pending table and buffers written from one shared bus with per-lane enables | 38.93 MHz | CHOOSE stage, a MULT18X18D inferred for a variable part-select index |
| 3 | group lanes with constant indices | 60.18 MHz | link reset, commit, same-cycle group in the merge, 23-deep priority chain |
| 4 | same-cycle group written in the buffer, link reset registered, matches registered a cycle early | 71.80 MHz | newest-writer selection, 13 LUT levels |
| 5 | balanced tree for the selection | 73.16 MHz | queue count adders, next queue state, compare |
| 6 | thermometer occupancy | 76.07 MHz | selection tree with 3.9 ns into the buffers |
| 7 | merge in three cycles, overlay registered | 77.36 MHz | request FIFO block RAM output (4.85 ns clock to output) into the issue stage |
| 8 | two-entry request register | 81.51 MHz | next queue state into the compare |
| 9 | compares move with the entries | 86.85 MHz | commit, pushed-group compare, tree |
| 10 | pushed group combined after the tree | 90.22 MHz | pop, slot, queue enables |
| 11 | slots found for both pop outcomes | 82.97 MHz | link reset, commit, push, queue data |
| 12 | commit armed a cycle ahead | seed 2 90.01 MHz | bucket compare into the buffer enables |
| 13 | bucket compares of buffers and parked images registered | 94.02 MHz, seed 2 92.50 MHz | return tag, key mux, pushed-group compare |
| 14 | merge keys registered from the return tags | 90.11 MHz, seed 2 96.35 MHz | above |

| 15 | pending images in LUT RAM, one queue write source, local resets, sweep yields to writes | 100.21 MHz, seeds 2 and 3 100.51 and 102.80 MHz (static placer from here on) | issue stage, `start_read` |
| 16 | load in the arrival cycle, written image from the group lanes | 96.92 MHz, seeds 2 to 4 96.72, 101.32 and 92.32 MHz | oldest way in choose, link flush into the pushed group, flush into the scheduler |
| 17 | oldest way in check, flush out of scheduler and commit, read flags registered | 111.57 MHz, seeds 2 to 4 108.04, 104.29 and 108.32 MHz | merge lane tree, load mux |
| 18 | decision straight to the I/O registers, early lookup result | 103.12 MHz, seeds 2 and 3 104.38 and 108.97 MHz | early result into the response register |
| 19 | words read age first and checked on arrival | 106.00 MHz, seeds 2 and 3 109.31 and 107.72 MHz | issue stage, early result |
| 20 | address I/O registers without reset | 112.74 MHz, seeds 2 to 4 108.10, 106.60 and 108.35 MHz | above |

Three further runs were ended by a termination signal from outside the run
during placement (exit status 143) and were repeated.

## Not checked

- The DQ input registers capture on the falling edge of `sram_clk` (CLKIMUX
  inverted in the IOLOGIC). nextpnr times them on the rising edge, so in
  these runs the path from these registers to the retiming register was
  checked against a whole period, not the half period that applies. The
  half-period check on the routed SDF (`flow/capture_check.py`) was not run
  for these records.
- nextpnr knows no I/O delay. The pin timing is in the SRAM interface budget.
  The path from the slot decision to the address and control I/O registers
  is now a fabric path that nextpnr times, and it is not the critical one.
- The out-of-context placement ignores the rest of the chip, so the numbers
  are optimistic for the full design.
- The full tap was not placed and routed with this netlist.
- The size aim of 6,000 LUT4 for a bank is missed by 664 LUT4 on that
  netlist and by 1,785 LUT4 on the netlist of the write-order section.
