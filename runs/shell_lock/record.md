# Shell lock and hold check on netlist C

These runs proved the shell lock and the hold check on the netlists of
commit 6bb9f66 (netlist C of `runs/pnr_third/record.md`), before the flow
manager split. The reference is the tap, seed 1, of that record, placed and
routed without a lock.

## Lock

`flow/shell_lock.py` read the reference routed image and wrote one line for
every shell cell (the six receive ports, both banks, the bridge, the clocks
and their I/O cells) with its site. nextpnr ran it as `--pre-place` and
`--pre-route`: before placement it binds every cell to its site with a locked
strength, cells of one cluster (LUT and flip-flop, carry chain, LUT RAM
slice) together, and before routing it fails the run if a locked cell has
moved. Carry feed cells, which the packer numbers across the whole design,
are keyed by their place in the carry chain.

| Image | Cells bound | Groups skipped | Locked cells moved | Shell check |
|---|---|---|---|---|
| inline, seed 1 | 57,816 + 12 global buffers | 0 | 0 | pass |
| tap, seed 2 | 57,816 + 12 global buffers | 0 | 0 | pass |

The shell check compared 57,769 shell cells (394 I/O cells and 15 clock
cells among them) and 62,352 shell nets. All were on the same site with the
same type, parameters and shell-side nets. 812 carry feed cells carry other
names in the two images and were matched by chain position. Without the
lock, the tap and inline images of the third record have only 807 of the
57,769 shell cells on the same site, and the check fails on them.

## Timing of the locked runs

One run each, so these figures show no trend.

| Clock | Inline s1 locked | Tap s2 locked | Same netlist and seed, unlocked |
|---|---|---|---|
| `core_clk` | 80.59 MHz | 77.14 MHz | 75.35 (inline s1), 72.08 (tap s2) |
| `sram_clk` | 106.63 | 105.08 | |
| `bridge_clk` | 121.15 | 120.67 | |
| `rx_clk[0..5]` | 146.09 to 177.68 | 147.06 to 177.68 | |

Each run took about 40 minutes.

## Hold

`flow/hold_check.py` read the SDF written by each run. nextpnr writes
min:typ:max triples. The check takes the data arrival and the launch clock
at the minimum and the capture clock and hold time at the maximum, counts a
shared clock path once, and checks only paths within one clock.

| Image | Endpoints | Worst `core_clk` | Worst of the other clocks | Negative |
|---|---|---|---|---|
| inline s1 locked | 73,525 (`core_clk`) | 0.228 ns | 0.394 to 0.396 ns | 0 |
| tap s2 locked | 73,525 | 0.228 ns | 0.394 ns | 0 |

nextpnr models the global clock network of this device with zero skew, so
real skew within a clock is not in these figures, and no margin was added.

## Not checked

The lock holds placement only; the routing of shell nets can differ between
the images. The static placer's legaliser could in principle rip up a bound
cell; a moved cell fails the run before routing but is not repaired. The
region check of `flow/shell_check.py --floorplan` was run on the unit
suite's small design only.
