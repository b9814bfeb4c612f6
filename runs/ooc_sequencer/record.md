# Out-of-context timing of the port sequencer

The port sequencer was synthesized alone with `synth_ecp5 -nowidelut` and
placed and routed out of context for the LFE5U-85F-7 in the CABGA554 package,
with `core_clk` constrained to 133 MHz (a third above the 100 MHz operating
clock). Both variants were run on seeds 1 and 2 with the static placer, the
two seeds of a variant side by side. The figures below are from the netlist
with the window in eight block RAMs, the key in five block RAMs written while
shown, and the record stream at one word a cycle.

## 1 Command

The script synthesizes once and then runs one `nextpnr-ecp5` per seed in the
background. Results go to `build/sequencer3/ooc/variantN`. The final figures
below were made with `OUT=../../build/sequencer3/ooc_s9`, and each run of
section 6 had a folder of its own.

```
runs/ooc_sequencer/run.sh 1 2               # tap (VARIANT 0)
VARIANT=1 runs/ooc_sequencer/run.sh 1 2     # inline
```

Inside, the tools are called as follows (TMPDIR=/tmp).

```
yosys -p "read_verilog rtl/port_sequencer.v rtl/port_sequencer_memory.v;
          chparam -set VARIANT N port_sequencer;
          synth_ecp5 -nowidelut -top port_sequencer -json port_sequencer.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --json port_sequencer.json
             --freq 133 --seed S --placer static --detailed-timing-report --sdf routed_S.sdf
```

## 2 Results

The final netlist gave the figures below.

| Variant | Seed | Fmax (MHz) | Result at 133 MHz | Critical path | Logic, routing (ns) |
|---|---|---|---|---|---|
| tap | 1 | 133.10 | pass | registered read state, record request, window read address | 1.69, 5.82 |
| tap | 2 | 137.85 | pass | end offer, end pick, tag memory, end data | 1.71, 5.55 |
| inline | 1 | 158.03 | pass | end offer, end pick, tag memory, end data | 1.71, 4.62 |
| inline | 2 | 151.19 | pass | end offer, end pick, tag memory, end data | 1.71, 4.91 |

Lines from the reports:

```
Info: Max frequency for clock 'core_clk': 133.10 MHz (PASS at 133.00 MHz)     tap, seed 1
Info: Max frequency for clock 'core_clk': 137.85 MHz (PASS at 133.00 MHz)     tap, seed 2
Info: Max frequency for clock 'core_clk': 158.03 MHz (PASS at 133.00 MHz)     inline, seed 1
Info: Max frequency for clock 'core_clk': 151.19 MHz (PASS at 133.00 MHz)     inline, seed 2
```

The tap margin on seed 1 is 0.01 ns, and several netlists of this pass
missed on one or both seeds (section 6), so another placement can miss. Routing is
three quarters of every critical path, because the thirteen block RAMs of
the tap unit are spread over several columns.

## 3 Utilization

The cells after synthesis are listed below, before and after this pass.

| Cell | Tap, before | Tap, now | Inline, before | Inline, now |
|---|---|---|---|---|
| LUT4 | 2,075 | 1,843 | 1,584 | 1,462 |
| CCU2C | 186 | 186 | 185 | 185 |
| TRELLIS_FF | 1,857 | 1,494 | 1,505 | 1,215 |
| TRELLIS_DPR16X4 | 38 | 44 | 37 | 43 |
| DP16KD | 9 | 13 | 8 | 8 |

The flip-flop target of 1,500 per tap sequencer is met. The LUT4 target of
1,500 is not met, by 343. The largest remaining LUT groups, attributed to
the register or memory input that each LUT feeds, are the record word build
into the word queue (about 130), the verdict offer select (67), the end
offer path (end due flags, end reason, pick and data, about 150) and the
compare offer path (about 120). The port counters take 224 flip-flops (a
synthesis run without them had 120 CCU2C and 28 LUT4 fewer) and stay,
because the flow registers read all seven words of `port_counters` at once.

## 4 Memories

The window record of 32 frames is held in eight DP16KD, one per 32-bit word
of the window, each 36 bits wide. The upper 4 bits of the first six blocks
hold the payload length and window byte count. A window is written while it
is shown, at bits 4:0 of its sequence number. The array output of the eight
blocks is the compare offer data. No read is enabled while a compare loads
or is offered, so the data hold while the offer waits, and the 278 fabric
flip-flops of the former read register are gone.

A sample reads its window row once for the lengths and then once per word.
For a word read every other block is cleared through its own output reset
(RESETMODE SYNC, inferred from the clear input), so the word is the OR of
the block outputs. The OR is split into two registered halves, so a block
output passes through one LUT before a flip-flop.

The tap unit keeps five words of each key (lo_addr, hi_addr, both ports,
signature and {reverse, proto, bank, bucket}) in five DP16KD, one word per
block, written while the key is shown at bits 4:0 of its sequence number.
This removes the 153-bit key hold, its word select and the five-cycle limit
on key intake that the hold set. A key word is read with the other blocks
cleared and merged by OR in pairs.

The tap unit now uses 13 DP16KD per sequencer, 4 more than before, so six
sequencers add 24 blocks to the chip.

## 5 Record stream

A record packet is read a word a cycle. Every word, including the header
and the closing word, passes a read stage and a build stage and is written
to a queue of four words in LUT RAM, from which the record register is
loaded. A word is read only when the queue has room for it and for every
word still in the two stages, so a stalled stream never loses a read. The
kind of the next word, whether words are left and the queue room are
registered, because the read decision drives the window read address.

The rate was measured in the unit testbench (tap, port 5, seeds 1 and 2)
with a monitor that counts clock edges per packet, not committed. Packets
during which the sink refused a word are left out.

| RTL | Seed | Flow starts (7 words) | Samples (14 words) |
|---|---|---|---|
| before | 1 | 8 of 8 took 15 to 17 cycles | 11 of 11 took 38 to 46 cycles |
| before | 2 | 23 of 23 took 15 to 17 cycles | 31 of 31 took 38 to 54 cycles |
| now | 1 | 20 of 20 took 7 cycles | 14 of 20 took 14 cycles, 6 took 18 to 27 |
| now | 2 | 8 of 8 took 7 cycles | 5 of 7 took 14 cycles, 2 took 18 and 26 |

The slower samples are expected to have waited for the window port, which
a compare takes first. This was not traced.

## 6 Cause and fix

Removing the window read register put the block RAM output (5.05 ns clock
to output) in front of the sample word select, which with eight inputs took
three LUT levels, and the first netlist reached only 119.20 and 122.49 MHz.
Splitting the window into one block per word and clearing the unselected
outputs left one LUT level, which met 133 MHz. The key blocks then failed on
seed 1 by a 2.27 ns route from a block to the four-way OR, so the key words
are merged in pairs. The last miss was the record request, formed from the
queue fill, the word kind and the compare state, into the read address of
every window block. Those terms are now registered.

The runs are compared below (tap variant). Runs marked "not placed" were
only synthesized.

| Run | Change | LUT4 | FF | Seed 1 (MHz) | Seed 2 (MHz) | Worst path |
|---|---|---|---|---|---|---|
| 0 | netlist before this pass | 2,075 | 1,857 | 141.50 | 137.67 | none failing |
| 1 | record word queue, one word a cycle | 2,101 | 1,872 | not placed | not placed | |
| 2 | window array output as compare data, one-hot word select, key hold without the lookup fields | 2,049 | 1,586 | 119.20 | 122.49 | block RAM output through the word select |
| 3 | records of another number become the next number instead of a separate look-up | 1,994 | 1,581 | not placed | not placed | |
| 4 | one block per window word, cleared outputs merged by OR | 1,953 | 1,605 | 143.99 | 142.01 | none failing |
| 5 | key in five blocks written while shown, key hold and drop count copy removed | 1,891 | 1,501 | 130.75 | 139.57 | key block output through the four-way OR |
| 6 | next-number look-up by index, one-hot selects removed | 1,816 | 1,453 | stopped | stopped | static placer did not converge |
| 7 | key words merged in pairs, record word as the OR of its sources | 1,831 | 1,487 | 136.61 | 129.20 | record request into the window read address |
| final | registered word kind, words left and queue room | 1,843 | 1,494 | 133.10 | 137.85 | none failing |

Run 6 was stopped after more than 4,000 iterations of the static placer
without convergence. Run 7 carries the same change and placed normally.

## 7 Not checked

Out of context the unit's ports are not placed, so no path that starts or
ends at a port is timed. Those include the record ready input, the direct
compare and release decisions, the window and key writes, which start at
the record inputs, and the compare offer data, which now leave the window
block outputs directly (5.05 ns clock to output). The classifier switch
registers the compare data after its own merge, so that path must be
checked in the full design. The unit was not placed with the rest of the
flow control. The endpoint slack was not recomputed from the SDF files.
