# Key memory of the tap's port sequencers in one block RAM

Each of the tap's six port sequencers kept the five key words of a frame in
five block RAMs, one word per block, all written while the key was shown and
read one word at a time with the other outputs cleared. That was 30 of the
200 block RAMs in use and their nets, for 32 x 160 bits a sequencer.

The five words now share one block at {seq bits 4:0, word}. Word 0 is
written while the key is shown, as before, and words 1 to 4 are loaded into
a 132-bit register in the same cycle and written in the four cycles after
the take. The registered `key_open` stays low during those cycles, so the
register is never reloaded before it is written out and `key_ready` gets no
new term from the input. Reverse moves to bit 32 of word 4, so the read goes
from the block output through one LUT into the 32-bit key word register,
and a key word still reaches the record build two edges after its read.

## 1 Commands

```
bash tests/unit/sequencer/run.sh
bash tests/unit/sequencer/run.sh --planted
make lint
make -C tb test JOBS=4
make synth-tap pack-tap synth-inline pack-inline
make unit-table
BUILD=... bash tests/unit/flowchecks/run.sh
OUT=... runs/ooc_sequencer/run.sh 1 2               then SYNTH=0 ... 3 4
```

The floorplan table was also applied to the packed tap, with a pre-place
script that runs `flow/floorplan.py` and stops nextpnr after the binding.

## 2 Results

The figures before and after the change are compared below. The "before"
figures are those of the RTL of commit cf494e8 (`runs/area_cuts/record.md`).
The sequencer alone and its out-of-context seeds 1 and 2 were run again
here on that RTL, with the same frequencies.

| Figure | Before | After |
|---|---:|---:|
| DP16KD, tap | 200 | 176 |
| LUT4, tap, flattened | 51,843 | 52,315 |
| TRELLIS_FF, tap, flattened | 47,443 | 47,911 |
| TRELLIS_COMB after packing, tap | 63,830 | 64,302 |
| one tap sequencer: LUT4, FF, DP16KD | 1,801, 1,259, 13 | 1,888, 1,337, 9 |
| tap sequencer out of context, seed 1 (MHz) | 132.86 | 144.07 |
| seed 2 | 142.59 | 144.61 |
| seed 3 | 136.69 | 136.46 |
| seed 4 | 133.67 | 138.37 |

Lines from the reports:

```
Info: Max frequency for clock 'core_clk': 144.07 MHz (PASS at 133.00 MHz)     seed 1
Info: Max frequency for clock 'core_clk': 144.61 MHz (PASS at 133.00 MHz)     seed 2
Info: Max frequency for clock 'core_clk': 136.46 MHz (PASS at 133.00 MHz)     seed 3
Info: Max frequency for clock 'core_clk': 138.37 MHz (PASS at 133.00 MHz)     seed 4
floorplan: constraints/block_ram_floorplan.csv, tap: 176 block RAMs bound
```

The critical paths are a window block output into `window_word_low`
(seed 1, 5.25 ns logic, 1.69 ns routing) and the result check into
`packet_active` (seed 2). No key path is among them. The sequencer gains
about 80 LUT4 and 80 flip-flops for the word register and its write select
and loses the paired OR of the five outputs.

## 3 Key intake

In the tap a key is now taken no sooner than five cycles after the
previous one, where three was the least before. The receive port fills its
key register from five FIFO words popped one a cycle after the take, so it
shows the next key six cycles after a take at the earliest and the new
limit never holds a key in the full design. This was checked with the unit
testbench, changed outside the repository to show a key no sooner than
six cycles after the previous take: on seeds 1 and 2 (10,385 and 10,390
cycles, 1,221 and 1,216 keys, 2,023 and 1,876 record words) the key takes,
`key_ready`, the record stream, lookups, verdicts, ends and events were
identical in every cycle to those of the old RTL. The unit testbench's own
source shows a key in the cycle after a take, so there its keys wait up to
two cycles longer, and its two random cases took 26 % and 35 % more cycles
on seed 1.

A record reads a frame's key words only after its lookup answer has been
accepted against the ledger entry that the frame's key writes from its
staged copy, then a compare, its result and, for a flow start, the insert
answer. The first key word is therefore read at least 13 cycles after the
take, and the last word is written 4 cycles after it. In the unit testbench
the least was 24 cycles.

## 4 Checks

The sequencer suite has a new check in every case that every word of a
taken key is written before the next key is taken and before a record
reads any word at its address. It failed under both new planted defects, a
key taken while words are still to be written and word 4 never written.

| Check | Before | After |
|---|---|---|
| sequencer suite | 60 passed, 1,401 checks, 3 listed misses | 60 passed, 1,464 checks, 3 listed misses |
| planted defects | 51 of 53 caught | 53 of 55 caught, the same two missed |
| testbench CI set | 46 passed | 46 passed |
| flow-check suite | 65 passed | 65 passed |

## 5 Not checked

The changed netlist was not placed or routed, so its wire demand
(`flow/wire_demand.py`) and routing were not measured. The unit testbench
comparison of section 3 covers two seeds of the tap on port 5 only.
