# Out-of-context timing of the tap export and the host bridge

## 1 Design and runs

The tap export (`tap_export`) and the host bridge (`host_bridge`) are
synthesized with `synth_ecp5 -nowidelut` and placed on the LFE5U-85F-7
CABGA554 with the static placer, seeds 1 and 2, every clock at 133 MHz
(a third above 100 MHz). The export is placed with `--out-of-context`. The
bridge registers its pins in I/O cells, which nextpnr packs only on real
pads, so it is placed as a whole chip. Its bridge pins take the sites of the
probe's constraints and every other port is placed on a free pad. `run.sh`
repeats both runs.

The first run placed the units as first written, with results in
build/export/ooc. The second run placed the revised units of section 3 with
`OUT=../../build/export2/ooc sh run.sh`, with results in build/export2/ooc.

## 2 Cells after synthesis

The cell counts of each unit in the second run are listed below, with the
first run in parentheses.

| Unit        | LUT4      | CCU2C     | FF        | DPR16X4 | DP16KD | I/O |
|-------------|-----------|-----------|-----------|---------|--------|-----|
| tap_export  | 568 (561) | 207 (204) | 653 (644) | 9       | 16     | 0   |
| host_bridge | 674 (666) | 95 (89)   | 836 (833) | 16      | 5      | 36  |

The export FIFO takes exactly 16 DP16KD, each holding two bits of every
word (8,192 x 2).

## 3 Causes and changes

In the export, the header decision reached the token counter adder and the
room adder, and the read side (`fetch`, from the FIFO pointers) reached the
room adder as well (first run, seed 1):

```
clk-to-q  0.46  0.46 Source in_data_TRELLIS_FF_Q_7.Q
logic     0.21  4.72 Source keep_sample_LUT4_Z.F
logic     0.35  7.79 Source depth_write_..._CCU2C_S1$CCU2_COMB1.F
setup     0.00  7.91 Source depth_write_..._TRELLIS_FF_Q_2.DI
```

Both counter results are now formed ahead of the decision, which only
selects one. A word read from the FIFO is added to the room a cycle late as
`freed`, and the room comparison adds it back, so every decision is the one
the unit made before. The 32-bit statistics counters count registered
events, which takes the decision off their enables and lets a counter read
one event short for a single cycle. Registered flags replace the two
pointer and counter comparisons on the remaining paths (`expect_header` for
`words_left == 0`, `stored` for a non-empty FIFO). Each flag is formed from
the next value of what it stands for, so it never lags.

In the bridge, the transmit queue count drove `mode_next` and then the 36
release registers of the DATA and BE pads (first run, seed 1, 8.91 ns):

```
clk-to-q  0.46  0.46 Source queue_fill_TRELLIS_FF_Q_1.Q
logic     0.21  4.62 Source mode_next_LUT4_Z_1.F
setup     0.10  8.91 Source data_pad[1].pad$IOL.TSDATA0
```

The "words queued" flag is now registered, and so are the queue room flag
and the receive valid flag, which had taken its place on the packer and
parser paths. Each is formed from the next count and equals the old
comparison in every cycle. A launch needs TXE_N low and a rewind needs it
high, so a launch always starts at `queue_launch`. WR_N and DATA therefore
no longer pass the rewind multiplexer. The word on DATA while WR_N is high
can differ from before, and no other pin changes.

## 4 Timing after routing

The routed maximum frequencies are listed below.

| Unit        | Clock      | Seed 1 before | Seed 1 after | Seed 2 before | Seed 2 after | Target  | Result |
|-------------|------------|---------------|--------------|---------------|--------------|---------|--------|
| tap_export  | `core_clk` | 126.39 MHz    | 139.70 MHz   | 125.27 MHz    | 142.67 MHz   | 133 MHz | pass   |
| host_bridge | `host_clk` | 112.17 MHz    | 120.06 MHz   | 110.67 MHz    | 115.70 MHz   | 133 MHz | fail   |
| host_bridge | `core_clk` | 142.96 MHz    | 142.49 MHz   | 137.10 MHz    | 135.19 MHz   | 133 MHz | pass   |

The bridge's `host_clk` path now starts at the TXE_N or RXF_N input
register, passes `mode_next` and `launch`, and ends at the WR_N output
register (seed 1 8.33 ns, seed 2 8.64 ns). Routing between the pad row and
the fabric takes 6.48 ns of it on seed 1:

```
clk-to-q  0.50  0.50 Source bridge_txe_n$tr_io$IOL.INFF
logic     0.21  3.15 Source mode_next_LUT4_Z.F
logic     0.21  6.42 Source launch_LUT4_Z.F
setup     0.10  8.33 Source bridge_wr_n$tr_io$IOL.TXDATA0
```

### Bridge with the domain-reset wait

The bridge was run again with the same script on eight seeds after the
changes around domain resets (the wait for `reset_busy`, the reads held
while a reset write is pending, the receive buffer and parser on the
power-on reset). The pin outputs WR_N, OE_N, RD_N and the release are now
each formed from registered terms with TXE_N and RXF_N entering last; a
yosys SAT miter showed them equal to the earlier `mode_next` forms.

| Seed | 1 | 2 | 3 | 4 | 5 | 6 | 7 | 8 |
|---|---|---|---|---|---|---|---|---|
| `host_clk` before (MHz) | 120.06 | 115.70 | 115.86 | 118.71 | 119.30 | 118.05 | 114.16 | 111.16 |
| `host_clk` after (MHz) | 124.66 | 126.15 | 122.73 | 120.08 | 108.74 | 122.25 | 124.08 | 124.70 |

Every seed still misses 133 MHz. On seeds 1 and 2 the path now starts at
the record FIFO's block RAM output (about 5 ns clock to output) and passes
three LUTs into the record stage, about 8.0 ns. Seed 5 is worse than before:
its path runs from `choose_record` through `head_pop` to an enable of the
record stage. `core_clk` reaches 160.98 and 154.94 MHz on seeds 1 and 2.
The unit grew from 674 to 689 LUT4 and from 836 to 842 flip-flops.

## 5 Checks

Both unit suites pass on the revised units. The export testbench now keeps
a room count in which a read frees its word at once, and checks every header
decision against it. Both testbenches compare each registered flag with the
count or pointers it stands for in every cycle.

The planted faults of both suites were run (`run.sh plant`), and each made a
testbench fail. The export has 15 plants and the bridge 9. New plants remove
`freed` from the decision or the room, hold `stored`, stick `expect_header`,
and make the queue and receive flags lag. The bridge rate testbench ends the
run at its first time-out and bounds its two waits before a reset, so a
plant that stalls the bridge fails within minutes. The 9 bridge plants took
5 min 14 s together.

## 6 Open items

The bridge's `host_clk` still misses 133 MHz on both seeds. Its path runs
from the pin flags through the direction decision to WR_N, OE_N and the
release registers in the same cycle. Closing it needs the decision taken
closer to the pads or a cycle earlier, and the second changes the
signalling, so it was not done. The bridge run places about 130 internal
ports on pads, which lengthens the `core_clk` routes, so its `core_clk`
figures are pessimistic. The placement was not checked against the shell
lock file. The top-level suite (tests/unit/top/run.sh) was not run. Its
register testbench of the bridge was run by the bridge suite.
