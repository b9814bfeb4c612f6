# Ninth place and route: the sequencer and loader changes withdrawn

The tap of commit 983d94b (netlist N3 of the eighth record, with the tap
sequencers' key words in one block RAM and the table loader read group by
group beside its tables) was placed without the shell lock on seeds 1 to 3
and routed with router1. It slowed as the locked runs of the eighth record
had, so the lock was not the cause. Both changes are withdrawn, and the tap
of this RTL is again netlist N1 of the eighth record, which routed there on
seeds 2 and 3. The inline unit did not route. Unlocked it kept the pace of
the earlier inline runs, and with the shell lock the static placer did not
finish its legalisation. The picture (`placement_inline.png`) is the inline
unit of this RTL placed on seed 2.

## 1 Netlists

The netlists are listed below with the wire demand of their placement on
the seed named (`flow/wire_demand.py`) and the peak of that demand over the
tiles (`runs/pnr_ninth/demand_peak.py`, each net's demand spread over its
bounding box).

| Netlist | RTL | Placement | Demand (tiles) | Peak tile | Block RAMs |
|---|---|---|---:|---:|---:|
| tap N1 | cf494e8 and this commit | seed 2, routed in the eighth record | 792,667 | 273.8 | 200 |
| tap N3 | 983d94b | seed 1, no lock | 739,978 | 217.9 | 176 |
| inline | 983d94b | seed 2, no lock | 894,617 | 311.2 | 180 |
| inline | this commit | seed 2, no lock | 884,568 | 287.8 | 180 |

This RTL differs from cf494e8 in the forwarder only (a frame counts as sent
once its last byte has left the pins), which the tap does not contain. Its
tap, synthesized with the shared shell, placed on seed 2 with the same
placement checksum as the routed N1 image (`0x72cb091e`), and all 112,380
cells stand on the same sites.

## 2 Commands

```
make pnr-tap LOCKED=0 SEED=n                 # N3 at 983d94b, n = 1, 2, 3
make pnr-inline LOCKED=0 SEED=n              # 983d94b, n = 2, 3
make pnr-inline LOCKED=1 SEED=n              # 983d94b, n = 1, 4, lock from N3 placed on seed 1
make BUILD=build/r pnr-tap LOCKED=0 SEED=n   # this RTL, n = 1 to 4
make BUILD=build/r pnr-inline LOCKED=1 SEED=2
```

The lock references and the demand figures come from placement alone, with
the options of the Makefile's run and `--no-route --write placed.json`.

## 3 N3 without the lock

The arcs left by router1 at the times given (seconds in the router) are
listed below. Seven to nine runs shared the machine in each record.

| Run | 1,000 | 2,000 | 3,000 | 4,000 | 5,000 | 6,000 | 7,000 | End |
|---|---:|---:|---:|---:|---:|---:|---:|---|
| N3, seed 1, no lock | 101,296 | 81,262 | 67,497 | 59,845 | 56,864 | 53,668 | 50,264 | 50,042 at 7,032 s, stopped |
| N3, seed 2, no lock | 99,699 | 70,872 | 63,651 | 55,089 | 53,251 | 46,312 | 40,610 | 40,241 at 7,110 s, stopped |
| N3, seed 3, no lock | 112,556 | 88,929 | 72,927 | 66,829 | 61,277 | 58,267 | 56,893 | 56,605 at 7,368 s, stopped |
| N3, seed 1, locked (eighth) | 88,339 | 65,474 | 56,300 | 53,850 | 48,324 | 41,851 | 40,976 | 41,033 at 7,513 s, stopped |
| N3, seed 2, locked (eighth) | 81,361 | 62,360 | 54,953 | 49,735 | 43,369 | 40,733 | 40,683 | 40,699 at 7,342 s, stopped |
| N1, seed 2 (eighth) | 122,792 | 72,777 | 51,101 | 40,969 | 29,735 | 24,375 | 17,087 | routed at 8,829 s |
| N1, seed 3 (eighth) | 109,920 | 63,118 | 48,233 | 40,871 | 28,065 | 23,935 | 19,676 | routed at 9,105 s |

N3 starts ahead of N1 and falls behind after about 2,500 s, with or
without the lock. Its total demand and its peak tile are both lower than
N1's, so neither estimate explains the slower routing, and the cause was
not found. The key memory alone (N2 of the eighth record) was stopped
unrouted on its two locked seeds, with 51,840 arcs left after 4,313 s on
seed 2, where N1 had about 38,000. Both changes are withdrawn: the port
sequencer, the comparator array and loader, their unit-suite faults, the
floorplan and the specification return to cf494e8. A demand cut must from
now on be judged by a routed run, not by the estimate.

## 4 This RTL's tap

The tap of this RTL was placed and routed without the lock on seeds 1 to 4
(`make BUILD=build/r pnr-tap LOCKED=0 SEED=n`). Seeds 2 and 3 went through
the same router batches, with the same arcs left, as the eighth record's
runs of N1 on those seeds, and routed after 9,613 s and 10,013 s in the
router (8,829 s and 9,105 s in the eighth record). Each routed SDF and
bitstream is the same file, byte for byte, as that record's image of the
same seed, so the figures are the eighth record's. Those of seed 2 are
repeated below; seed 3 gives `core_clk` 79.5, `sram_clk` 86.2 and the
bridge clock 128.3 MHz, and its checks pass as well.

| Figure | Seed 2 |
|---|---|
| `core_clk` | 80.0 MHz against 100, fails |
| `sram_clk` | 84.4 MHz against 75 |
| bridge clock | 123.4 MHz against 100 |
| receive clocks | 132.3 to 167.4 MHz against 125 |
| crossing check | pass, 109 crossings, least skew margin 0.561 ns |
| hold check | pass, no negative slack |
| half-period SRAM capture check | pass, 72 registers, latest arrival 3.464 ns against 5.666 ns |
| bitstream | written, 1,842,517 bytes |

```
Info: Routing complete.
Info: Router1 time 9612.96s
  least skew margin: receive[3].port.drop_sync 0.561 ns against 7.000 ns
  0 failing crossings, 0 unchecked items
```

Seeds 1 and 4 were stopped after about 4,000 s with 44,229 and
45,264 arcs left, to leave the machine to seeds 2 and 3; seed 1 of N1 had
24,092 arcs left when it was stopped after 7,489 s in the eighth record. The
routed tap's picture is that of the eighth record, since the placement is
the same.

## 5 Inline unit

The inline runs of 983d94b without the lock had 127,702 and 116,616 arcs
left after 4,839 s and 4,891 s on seeds 2 and 3 when they were stopped,
close to cf494e8's seed 2 (109,962 after 5,102 s), which did not finish in
9,710 s. The inline unit's demand is 21 % above the tap's at 983d94b and 12 %
above it at this RTL, and its peak tile is above the tap's in both. The
forwarder's own nets take 13.9 % of it at this RTL (122,686 tiles).

With the lock written from N3's tap, 299 of the 40,893 groups of the
inline unit were not bound ("cluster differs (split)"), because the packer
pairs some shell LUTs and flip-flops in one variant and not in the other.
`flow/shell_lock.py` now binds such a group whenever the clusters that its
cells form in the variant being placed hold locked cells only. One group
stays unbound (a cluster with a constant driver) and no cell was released:

```
shell lock: 57492 cells bound, 33 already placed at their site, 1 of 40893 groups not bound, 0 cells released
```

With all but that group bound, the static placer's strict legalisation of
the inline unit's other 47,426 cells did not end: on seeds 1 and 4 of
983d94b it ran for about an hour each before the runs were stopped.
With this RTL's lock, written from the routed tap of seed 2, the inline
unit of this RTL bound all but one group on seed 2 as well, and its run was
stopped after 58 minutes, still in the strict legalisation of 46,573 cells.
Why the legalisation does not end with the shell fixed at 86 % logic use
was not analysed. Without the lock the inline unit of this RTL legalised
within about ten minutes on seed 2.

## 6 Other checks of this RTL

The checks below were run on this RTL outside place and route. The CI set,
the full set and the planted faults of the first three rows ran on the
working tree of this commit.

| Check | Result |
|---|---|
| `make -C tb test` | 47 passed, `verdict_after_rx_reset` failed as listed |
| `make -C tb full` | 87 passed, 5 listed misses (the inline unit's export and bridge-rate cases, and `verdict_after_rx_reset` on both variants) |
| `make -C tb faults` | 79 planted faults caught |
| `make -C tb coverage` | 98.0 % of the RTL's lines (4,705 of 4,802) over the 48 cases of the CI set; `crc64_xz.v` 39.5 %, every other file 91.7 % or more |
| `make netlist-tap`, `make netlist-inline` | 35 passed each |
| sequencer and comparator unit suites | 60 passed with the listed miss on 3 runs, 31 passed |
| `.ci/run` on a clean clone of 6b1fb1d | passed, testbench wall time 764 s |

## 7 Not run

An inline image exists for neither RTL, so the inline unit's timing, hold,
crossing and capture checks, its bitstream and the shell check were not
run. Seeds 1 and 4 of this RTL's tap were not routed to the end. The
release runs without `--timing-allow-fail` were not run, since `core_clk`
fails.
