# Out-of-context timing of the bank front

## 1 Result

The bank front was reworked for area and for the delay from a bank
response to its answer. It now holds 16 in-progress entries and keeps only
the 47-bit entry hashes and a few state flags in flip-flops. Owners,
pending indexes, hash copies and the waiting lists are LUT RAM. One
operation is handled at a time in three steps: a load, in which the entry
fields are read, a decide step, which writes lookup results, insert results
and hand-over answers, and an apply step, which writes the entries.

The reworked front meets the area budget of 3,500 LUT4 and 3,000 flip-flops
and answers a lookup result two cycles after the response, but it does not
meet the 133 MHz requirement out of context. The committed netlist (run
12) reaches 123.21 MHz and 128.11 MHz on the two seeds. The front is
therefore not ready for the top level.

The routed results of run 12 are listed below.

| Seed | Fmax (MHz) | Requirement | Critical path |
|---|---|---|---|
| 1 | 123.21 | 133 | registered entry state of a response through the lookup-result decision and the answer write to a port's answer valid flag, 1.92 ns logic and 6.20 ns routing |
| 2 | 128.11 | 133 | registered end input through the end side's LUT RAM read (waiting flag, first key) to the aimed port, 1.92 ns logic and 5.89 ns routing |

Lines from the two logs:

```
Info: Max frequency for clock 'core_clk': 121.29 MHz (FAIL at 133.00 MHz)      (seed 1, after placement)
ERROR: Max frequency for clock 'core_clk': 123.21 MHz (FAIL at 133.00 MHz)     (seed 1, after routing)
Info: 1.92 ns logic, 6.20 ns routing                                           (seed 1)
Info: Max frequency for clock 'core_clk': 122.49 MHz (FAIL at 133.00 MHz)      (seed 2, after placement)
ERROR: Max frequency for clock 'core_clk': 128.11 MHz (FAIL at 133.00 MHz)     (seed 2, after routing)
Info: 1.92 ns logic, 5.89 ns routing                                           (seed 2)
```

### End input taken only into an empty FIFO

The front was run again (seeds 1 and 2, same script) after an end is taken
straight from the input only when the end FIFO's storage is empty
(`load_end_in` gains `!end_stored`). Both seeds still miss 133 MHz:

| Seed | Before (MHz) | After (MHz) | Critical path after |
|---|---|---|---|
| 1 | 123.21 | 130.46 | resolved-list FIFO read pointer carry, 2.38 ns logic and 5.29 ns routing |
| 2 | 128.11 | 127.65 | registered response state to an answer valid flag, 1.92 ns logic and 5.92 ns routing |

```
ERROR: Max frequency for clock 'core_clk': 130.46 MHz (FAIL at 133.00 MHz)     (seed 1)
ERROR: Max frequency for clock 'core_clk': 127.65 MHz (FAIL at 133.00 MHz)     (seed 2)
```

Synthesis of the front alone gives 3,124 LUT4, 51 CCU2C, 133 DPR16X4 and
2,112 flip-flops.

## 2 Area

Synthesis of `bank_front` alone (`synth_ecp5 -nowidelut`) gives the cells
below, before the rework (the 32-entry front with its pipelined engine) and
after it (run 12).

| Cell | Before | After | Budget |
|---|---|---|---|
| LUT4 | 7,046 | 3,117 | 3,500 |
| TRELLIS_FF | 5,679 | 2,112 | 3,000 |
| CCU2C | 57 | 51 | |
| TRELLIS_DPR16X4 | 84 | 133 | |
| DP16KD | 0 | 0 | |

With the boundary registers of `ooc_front.v` nextpnr packs run 12 into
4,036 TRELLIS_COMB, 2,654 TRELLIS_FF and 133 TRELLIS_RAMW (7,690, 6,221
and 84 before).

Most of the saving comes from three changes. The 32 waiting slots with their
arrival-order matrix and answer fields are replaced by linked lists in LUT
RAM, with the first key's owner and liveness kept per entry. Each port has
its answer register alone, without the spare register and the engine
buffer. The entries are halved, which halves the hash flops and the
compare.

## 3 Entry count

At line rate the six ports deliver 8.93 M keys/s, and a bank takes half of
them, 4.47 M keys/s. An entry lives at most 1.73 us, so a bank has
4.47 M/s x 1.73 us = 7.7 entries in progress on average. The 16 entries
hold 16 / 1.73 us = 9.25 M keys/s of entries at the longest lifetime, which
is more than the 8.93 M keys/s of all six ports together, so the table
covers the case in which every key of every port goes to one bank and every
entry lives the full 1.73 us.

Beyond that (entries held longer, for example by a slow bank), the free
list of entries is empty and `key_ready` stays low. The request switch then
holds the lookup offers of that bank, the sequencers of the ports concerned
keep taking windows, tails and answers, and keys of the other bank go on.
A full table never refuses a key and never answers it unclassified.

## 4 Latency

The delays below were measured in the unit testbench (`tests/unit/front`,
bank 1, seed 1) on run 12 and on the committed front before the rework.
Each figure counts the clock edges from the one at which the input is
taken, and the output is valid in that many cycles.

| Path | Before | After | Target |
|---|---|---|---|
| key valid at the input to request valid | 2 | 2 | 2 |
| response taken to answer valid (lookup result) | 7 | 2 | 1, at most 2 |
| release end taken to hand-over answer valid | 10 | 2 | 1, at most 2 |
| insert end taken to insert request valid | 9 | 4 | |
| insert result taken to inserted answer valid | 7 | 2 | |

The target of one cycle is not reached, because the answer needs the
entry's owner, which is read from LUT RAM at the response's tag in the
cycle in which the response is taken.

The other answers (a discarded insert end, a key refused while the bank is
down, the answers of a bank-loss scan and reset done) leave a cycle later,
from the apply step. Waiting keys of an ended entry are answered by the
walker, at most one every second cycle (19 keys of one port in 37 cycles in
the unit case of a long walk).

In the top-level testbench the case `unmatched_pair_line_rate` passes with
an earlier netlist of this rework (run 3): 300 keys were held aside and 300
hand-overs made, and the frames in progress on the two ports never exceeded
one. That build compiled `tx_mac.v` inside ``begin_keywords "1364-2005"``,
because the file uses `tagged` as a name. The case was not repeated on run
12.

## 5 Flow

The run script synthesizes the front alone for the cell counts, synthesizes
the boundary wrapper for place and route, and routes one seed.

```
OUT=build/front/ooc runs/ooc_front/run.sh 1            # synthesis, then seed 1
OUT=build/front/ooc SYNTH=0 runs/ooc_front/run.sh 2    # seed 2 on the same netlist
```

It runs `yosys` (`synth_ecp5 -nowidelut -top bank_front`, then `-top
ooc_front`) and `nextpnr-ecp5 --85k --package CABGA554 --speed 7
--out-of-context --freq 133 --placer static --seed N`, with TMPDIR=/tmp. One
nextpnr run takes about three minutes on one core.

## 6 Iterations

The first netlist of the rework executed an operation in the cycle after
its load, with every write qualified by the decision. At 79 MHz nearly
every endpoint failed by 2 to 3 ns, because the decision drove the enable
of every register. The decide and apply steps split that path. The later
paths were, in turn, the pointer arithmetic of the LUT RAM FIFOs behind a
read enable (the write side no longer looks at the read, and only the end
FIFO keeps a full flag), the read of the slot after a popped first key, the
owner compare of an end behind the shared end and scan address (the scan
now has reads of its own), the epoch compare of a response, the answer
write behind the OR of every port's busy flag, and the answers of scans,
refused keys and discarded inserts, which now leave from the apply step.

A 32-entry version of run 2 synthesized to 3,730 LUT4 and 2,675 flip-flops
and was not routed. The routed runs are listed below.

| Run | Change | LUT4 | FF | Seed 1 (MHz) | Seed 2 (MHz) |
|---|---|---|---|---|---|
| before | 32 entries, pipelined engine (committed) | 7,046 | 5,679 | 137.87 | 139.84 |
| 2 | 16 entries, load and execute | 2,539 | 1,807 | 78.96 | 79.26 |
| 3 | decide and apply steps | 2,886 | 2,054 | 94.38 | 94.85 |
| 4 | FIFO write side off the read, bank loss in a flop, walker steps into an empty reply stage | 2,858 | 2,055 | 116.36 | 101.70 |
| 5 | popped slot read in the decide step, port ownership read with the fields | 2,872 | 2,058 | 112.84 | 114.61 |
| 6 | reads of their own for the scan | 2,979 | 2,089 | 120.88 | 122.91 |
| 7 | response epoch and kind in flops, claims queued from the apply step | 2,940 | 2,093 | 115.67 | 127.44 |
| 8 | answer write per port, owner compare in two halves | 2,943 | 2,094 | 120.26 | 124.67 |
| 9 | other answers from the apply step | 3,125 | 2,128 | 121.95 | 127.78 |
| 10 | hand-over readiness read with the fields, scan aim from registered reads | 3,121 | 2,133 | 115.13 | 119.57 |
| 11 | readiness of the decide step in a flop, claims independent of the busy flags | 3,122 | 2,133 | 129.30 | 122.06 |
| 12 | operation tag taken from its source, no registered tag decode (committed RTL) | 3,117 | 2,112 | 123.21 | 128.11 |

Runs 9 to 12 show that a netlist with nearly the same logic moves by 6 to
8 MHz between runs and seeds. Each seed of run 11 and run 12 fails by 0.2
to 0.6 ns on a different path.

## 7 Not run and open

The 133 MHz requirement is not met. In run 12 the failing paths end at the
answer valid flags (the lookup-result decision) and at the aimed port of an
arriving end (a LUT RAM read at the input's tag), and in run 11 at the
walker's reply stage and at the decoded tag of a load (removed in run 12).
Each has six to seven LUT levels and fails by up to 0.6 ns. Closing them
needs another register on these paths, which costs a cycle of the
response-to-answer delay unless the decision is read ahead, and was not
done.

Only two seeds were routed for each netlist. The front was not placed and
routed with its neighbours, so the routing of the real links is not
covered.

The CI set of the top-level testbench was not run on the reworked front.
Only `unmatched_pair_line_rate` was run, on run 3.
