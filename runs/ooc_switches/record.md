# Out-of-context timing of the switches, merges and flow registers

The request switch, the classifier switch, the verdict merge and the flow
registers with the tick control were each placed and routed alone, out of
context, for the LFE5U-85F-7 in the CABGA554 package with a 133 MHz
requirement on `core_clk` (a third above the 100 MHz operating clock). Every
unit meets the requirement on both seeds after routing. The worst figure is
135.92 MHz, the verdict merge on seed 2.

## Flow

`run.sh` synthesizes one unit and then places and routes the given seeds side
by side (seeds 1 and 2 by default). `RTL` selects the source folder and `OUT`
the result folder (by default `rtl` and `build/switches/ooc`). Both are taken
from the script's own folder, so other folders are given as absolute paths.
The flow registers and the tick control are joined by `ooc_registers.v` as
in `flow_control`. A seed that misses the requirement makes the script exit
non-zero after all seeds have finished.

```
runs/ooc_switches/run.sh request_switch          # seeds 1 and 2
runs/ooc_switches/run.sh registers 3             # seed 3 only
```

The commands inside are the following.

```
yosys -p "read_verilog <sources>; synth_ecp5 -nowidelut -top <unit> -json <unit>.json"   (TMPDIR=/tmp)
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --json <unit>.json \
    --freq 133 --seed N --placer static --report report_N.json --detailed-timing-report
```

The router is nextpnr's default (router1). One unit with two seeds takes 40 to 75 s.

## Results

The routed figures of the final RTL are listed below.

| Unit | Seed | Placed (MHz) | Routed (MHz) | Critical path | Logic, routing (ns) |
|---|---|---|---|---|---|
| request switch | 1 | 159.95 | 158.33 | lookup taken flag through the bank 1 pick to the key register | 1.71, 4.61 |
| request switch | 2 | 161.66 | 164.96 | same path | 1.71, 4.35 |
| classifier switch | 1 | 130.26 | 145.35 | window taken flag through the pick and the 264-bit select to the output register | 1.50, 5.38 |
| classifier switch | 2 | 133.98 | 146.05 | a grant-state register of the merge through the pick and the select to the output register | 1.50, 5.35 |
| verdict merge | 1 | 124.50 | 140.83 | sample output valid through the sample pick and the 386-bit select to the output register | 1.50, 5.60 |
| verdict merge | 2 | 110.79 | 135.92 | sample taken flag through the same pick and select | 1.50, 5.86 |
| registers | 1 | 107.23 | 164.20 | counter number through the select of a group of eight counters | 1.08, 5.01 |
| registers | 2 | 117.03 | 167.36 | same path | 1.08, 4.89 |

The utilization after synthesis is listed below. No unit uses distributed or
block RAM.

| Unit | LUT4 | CCU2C | TRELLIS_FF | TRELLIS_DPR16X4 | DP16KD |
|---|---|---|---|---|---|
| request switch | 1,160 | 0 | 213 | 0 | 0 |
| classifier switch | 1,628 | 0 | 295 | 0 | 0 |
| verdict merge (tap) | 3,821 | 0 | 717 | 0 | 0 |
| flow registers and tick control | 2,006 | 501 | 1,582 | 0 | 0 |

Lines from the verdict merge report, seed 2:

```
Info: Max frequency for clock 'core_clk': 110.79 MHz (FAIL at 133.00 MHz)     (after placement)
Info:   clk-to-q  0.46  0.46 Source sample_offer_taken_TRELLIS_FF_Q_5.Q
Info:    routing  1.95  6.29 Net sample_valid_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_Z_D_LUT4_D_Z_LUT4_C_Z[2] (71,40) -> (81,50)
Info: 1.50 ns logic, 5.86 ns routing
Info: Max frequency for clock 'core_clk': 135.92 MHz (PASS at 133.00 MHz)     (after routing)
```

## Cause and fix

The first netlists missed the requirement. The round robin found the lowest
eligible input with `v & (~v + 1)` and the next priority mask with
`(grant << 1) - 1`, and yosys built both as carry chains. The pick therefore
ran through two chains and a wide multiplexer choice before it reached the
output register, and the clock enable of the data register also waited for
the "any input eligible" term. The first classifier switch path had 3.24 ns
of logic and 7.54 ns of routing, ending at the clock enable of a data
register.

The prefix terms of the pick are now written out as OR terms, so no carry
chain is left on the path, and the data register loads whenever the output
moves, also when nothing is taken (its valid is then low). The flow
registers met the requirement on their first run and were not changed. The
figures before and after are listed below.

| Unit | Seed 1 before | Seed 2 before | Seed 1 after | Seed 2 after |
|---|---|---|---|---|
| request switch | 102.45 | 107.67 | 158.33 | 164.96 |
| classifier switch | 92.70 | 88.07 | 145.35 | 146.05 |
| verdict merge | 109.96 | 105.43 | 140.83 | 135.92 |

The verdict merge before the fix used 3,761 LUT4 and 24 CCU2C, and its paths
had 3.10 ns of logic. Its before figures were rerun from a copy of the first
merge and match the first run exactly.

## Not checked

- Out of context the offer valids and data are top-level ports, and nextpnr
  does not time paths from ports. The critical paths above start at the
  unit's own taken or grant registers, which feed the same pick, but the
  route from a sender's valid register in another unit is not included. In
  the full design that route adds to the paths listed, and the merges keep
  about 0.2 to 1.2 ns of margin at 133 MHz.
- The grant drives the select of up to 386 bits. Its fanout is left to the
  placer; no register was duplicated.
- Only the static placer and the default router were used, on seeds 1 and 2.
- The timing of the wrapper `flow_control` as a whole, with the port
  sequencers and bank fronts, was not run here.
- No multicycle or false path is used.
