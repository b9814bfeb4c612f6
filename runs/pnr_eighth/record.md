# Eighth place and route: the floorplanned tap routes

The tap of the sixth and seventh records (RTL of commit cf494e8, netlist N1
below) was placed with the block RAM floorplan and routed with router1 to
the end on two of three seeds. It is the first routed image of a netlist
with the split flow manager and the block RAM cuts. Every clock except
`core_clk` meets its constraint, and the crossing, hold and half-period
SRAM capture checks pass on both images. The inline unit did not route in
this record. The picture (`placement_tap.png`) is the routed tap of seed 2.

## 1 Netlists

Three changes to the RTL were measured by the wire demand of the placed tap
(`flow/wire_demand.py`, static placer, seed 1, the floorplan of each
netlist). The netlists are listed below.

| Netlist | RTL of commit | Change against N1 | Demand (tiles) | Block RAM nets' demand | Block RAMs |
|---|---|---|---:|---:|---:|
| N1 | cf494e8 | none | 792,667 | 232,228 | 200 |
| loader copies | 2da8d62 | a copy of the loader's step, live bits and write registers for each pair of positions | 805,783 | 213,914 | 200 |
| N2 | 00cea7a | key words of a frame in one block RAM a sequencer | 766,008 | 192,727 | 176 |
| N3 | 1d3cfb0 | N2, with the table loader read group by group beside its tables | 739,978 | 157,163 | 176 |

The copies raised the loader's own demand from 76,990 to 90,932 tiles,
because every entry compare still read the central lane shift register and
the copies were placed beside it. They were withdrawn. N3 reads the lane
group by group, so each group of four positions compares and writes its
own 36 table bits beside its eight block RAMs: the loader-to-table nets fall
from 27,473 to 9,016 tiles, while the shift register now spans both rows
(27,719 tiles).

## 2 Commands

N1 was synthesized by `make synth-tap synth-inline` at commit dc387f2 and
placed and routed with that commit's flow, one run a seed, side by side:

```
make pnr-tap LOCKED=0 SEED=n          # n = 1, 2, 3
make pnr-inline LOCKED=0 SEED=n       # n = 1, 2
```

which runs

```
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json probe_top.json --lpf constraints/probe.lpf \
    --placer static --seed n --router router1 --threads 4 --timing-allow-fail \
    --pre-place flow/floorplan.py --report report.json --detailed-timing-report \
    --write routed.json --sdf routed.sdf --textcfg probe_top.config
```

Make stops at the figures when a clock fails, so the checks were run on the
routed images with their own commands (the Makefile recipes), and the
bitstream with `ecppack --compress probe_top.config probe_top.bit`:

```
python3 flow/crossings.py routed.json --timing report.json --lpf constraints/probe.lpf
python3 flow/hold_check.py routed.sdf
python3 flow/capture_check.py routed.sdf --count 72 --half-period 6.666
python3 runs/ooc_comparator/sdf_slack.py routed.sdf 10.0 0.0
```

## 3 Routing

Router1 kept reducing the arcs left on every tap seed. Seeds 2 and 3
finished after 8,829 s and 9,105 s in the router (about 2 h 40 min in all,
with up to nine runs on the machine). Seed 1 had 24,092 of 301,598 arcs left
after 7,489 s, when it was stopped to free a core. The inline unit's seeds
1 and 2 had 121,675 and 89,463 of their arcs left after 7,235 s and 9,710 s
and were stopped, still gaining about 3,000 arcs in ten minutes.

```
Info: Routing 301598 arcs.
Info: Routing complete.
Info: Router1 time 8828.81s
```

## 4 Timing

The routed maximum frequencies (MHz) are listed below.

| Clock | Target | Tap, seed 2 | Tap, seed 3 |
|---|---:|---:|---:|
| `core_clk` | 100 | 80.0 | 79.5 |
| `sram_clk` | 75 | 84.4 | 86.2 |
| bridge clock | 100 | 123.4 | 128.3 |
| receive clocks | 125 | 132.3 to 167.4 | 140.3 to 170.4 |
| `tx_clk` | 125 | 639.4 | 678.9 |

`core_clk` fails by 2.5 ns; the best routed figure before was 76.06 MHz
on netlist C. On seed 2, 509 endpoints miss 10 ns (`sdf_slack.py`). The
groups that miss most are listed below with their worst slack.

| Endpoints | Worst slack | Path |
|---|---:|---|
| bank fronts' response state, aim and answer registers, about 100 | -2.50 ns | response FIFO block RAM output (4.85 ns clock to output, no output register) through the front's response decode |
| classifier switch merge output, 254 | -1.90 ns | sequencer window block RAM output into the six-way window merge |
| sequencer answer and ledger registers, about 15 | -1.44 ns | front answer register into the sequencer's ledger |
| request switch key and end registers, 27 | -0.84 ns | sequencer lookup valid into the request pick |

```
posedge $glbnet$core_clk -> posedge $glbnet$core_clk  12.51 ns
  clk-to-q 4.85  bank_b.response_fifo.storage.0.2
  routing  3.02  response_data[164] -> manager.front_b.response_side_tag_LUT4_Z_3
```

The fix is a register on both block RAM outputs: the response FIFO's read
data ahead of the front (a read-ahead stage), and the window memory's
second stage in the sequencer (`STAGES = 2`), which costs one cycle of
compare latency against the 47 ns the verdict budget has left.

## 5 Sign-off checks

The checks on both routed images are listed below.

| Check | Seed 2 | Seed 3 |
|---|---|---|
| crossing | pass, 109 crossings, least skew margin 0.561 ns against 7.000 ns | pass, least margin 0.621 ns |
| hold | pass, no negative slack, worst 0.228 ns (`core_clk`) | pass, worst 0.042 ns (PLL B's three registers), `core_clk` 0.228 ns |
| half-period SRAM capture | pass, 72 registers, latest arrival 3.464 ns against 5.666 ns | pass, 72 registers, latest arrival 3.569 ns |
| bitstream | written, 1,842,517 bytes | written, 1,840,415 bytes |

```
  least skew margin: receive[3].port.drop_sync 0.561 ns against 7.000 ns
  0 failing crossings, 0 unchecked items
SDF lines read: 1885763, capture registers: 72, paths: 72
   2.202 ns   3.464 ns   0.000 ns      0  bank_a.port.data_bit[5].data_pad$IOL/INFF -> bank_a.port.read_data_TRELLIS_FF_Q_3/M
```

The shell lock was not applied to these runs (`LOCKED=0`) and no inline
image exists, so the shell check was not run. The bitstreams were not
loaded into a device.

## 6 Runs of N2 and N3

The shell lock (`constraints/shell_lock.txt`) was written by
`flow/shell_lock.py` from N2's tap placed on seed 1 (`--no-route`), and
N2 and N3 were placed and routed with it, N3 with the flow of commit
0c6e730 (its tap netlist is the same as that of the shared-shell flow) (`make pnr-tap SEED=n`,
`make pnr-inline SEED=n`, `LOCKED=1`). The lock bound all 40,893 groups
of the tap on both netlists. On the inline unit it stopped the run twice
before it bound anything: the packer had put two pairs of global buffers
on each other's sites, and a buffer moved aside was then moved again by
the placer. `flow/shell_lock.py` now moves such a buffer to its locked
site and binds every buffer locked. It then bound all but 14,491 groups,
because the inline unit's synthesis gave the shell modules other cells
than the tap's (rx_port 5,324 cells against 5,327), which is why the shell
is now synthesized once for both variants (`make synth-shell`). With the
shared shell only 331 groups stay unbound ("cluster differs"), seen with
placement stopped after the lock.

The state of the N2 and N3 runs is listed below (arcs left when stopped
or at the time of writing).

| Netlist | Run | Arcs left | After |
|---|---|---:|---:|
| N2 | tap, seed 1 | 67,254 | 1,933 s, stopped in error |
| N2 | tap, seed 2 | 51,840 | 4,313 s, stopped |
| N2 | inline, seeds 1 and 2 | | stopped by the lock, see above |
| N3 | inline, seed 1 (shell before sharing) | 197,913 | 1,365 s, stopped |
| N3 | inline, seed 2 (shell before sharing) | 205,863 | 1,030 s, stopped |
| N3 | tap, seed 1 | 41,033 | 7,513 s, stopped |
| N3 | tap, seed 2 | 40,699 | 7,342 s, stopped |

N3's tap did not route in the time left. Its runs kept pace with N1 to
about 3,500 s and then slowed: near 5,100 s N1's seed 2 had 28,757
arcs left and N3's seeds 48,288 and 42,098, and in the last 1,000 s before
they were stopped N3's seeds gained only 10 and 22 arcs. The lower wire demand of N3 did
not make it route sooner, so the demand estimate does not rank these
netlists for router1, and the lock, which fixes the shell where N2's
placement put it, may cost more than the demand saves. This was not
separated here (no unlocked N3 run).

The placer's estimates for N3's tap were 64.63 and 62.56 MHz on `core_clk`
(seeds 1 and 2), against 67.07 to 68.39 MHz for N1 on seeds 1 to 3, so they do not show the
lower demand.

## 7 Not run

The current RTL's tap routed, the inline unit routed, the shell check, an
unlocked run of N3, four seeds without
`--timing-allow-fail`, the netlist smoke test and line coverage on the new
RTL.
