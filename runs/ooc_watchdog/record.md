# Out-of-context timing of the watchdog and MDIO master

The bypass watchdog (inline build, `VARIANT = 1`) and the MDIO master were
each synthesized alone with `synth_ecp5 -nowidelut` and placed and routed out
of context for the LFE5U-85F-7 in the CABGA554 package, on seeds 1 and 2 with
the static placer. Every clock was constrained a third above its operating
frequency: `core_clk` at 133 MHz, `tx_clk` and the six `rx_clk` at 167 MHz
and `wdog_clk` at 3.7 MHz (the oscillator at 15% fast, 2.78 MHz, plus a
third). Every run meets every clock with a wide margin.

## 1 Command

The script synthesizes both units, runs the four placements two at a time
and prints the cell counts and the clock results that nextpnr reports after
routing. Results go to `build/watchdog/ooc`.

```
runs/ooc_watchdog/run.sh 1 2
runs/ooc_watchdog/run.sh selftest
```

Inside, the tools are called as follows (TMPDIR=/tmp).

```
yosys -p "read_verilog rtl/sync_bits.v rtl/bypass_watchdog.v; chparam -set VARIANT 1 bypass_watchdog;
          synth_ecp5 -nowidelut -top bypass_watchdog -json bypass_watchdog.json; stat"
yosys -p "read_verilog rtl/sync_bits.v rtl/mdio_master.v;
          synth_ecp5 -nowidelut -top mdio_master -json mdio_master.json; stat"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --json DESIGN.json
             --lpf runs/ooc_watchdog/clocks.lpf --lpf-allow-unconstrained --placer static --seed S
```

Synthesis and all four placements took 51 s of wall time.

The summary fails when a clock misses its target, when `core_clk` has no
result or when nextpnr does not finish. The `selftest` mode places the MDIO
master against a 400 MHz `core_clk`, and the summary reported it as failed:

```
ERROR: Max frequency for clock 'core_clk': 190.99 MHz (FAIL at 400.00 MHz)
ERROR: core_clk not met or not reported for mdio_master, seed 1
PASS selftest: the summary fails at 400 MHz
```

## 2 Results

The clock results after routing are listed below (MHz). The six receive
clocks are given as the lowest of the six.

| Unit | Seed | `core_clk` (133) | `tx_clk` (167) | `rx_clk` lowest (167) | `wdog_clk` (3.7) |
|---|---|---|---|---|---|
| bypass_watchdog | 1 | 212.13 | 271.30 | 308.64 | 151.63 |
| bypass_watchdog | 2 | 190.51 | 272.70 | 311.24 | 169.03 |
| mdio_master | 1 | 190.99 | | | |
| mdio_master | 2 | 193.80 | | | |

Lines from the reports:

```
Info: Max frequency for clock  'core_clk': 212.13 MHz (PASS at 133.01 MHz)     bypass_watchdog, seed 1
Info: Max frequency for clock  'core_clk': 190.51 MHz (PASS at 133.01 MHz)     bypass_watchdog, seed 2
Info: Max frequency for clock 'core_clk': 190.99 MHz (PASS at 133.01 MHz)      mdio_master, seed 1
Info: Max frequency for clock 'core_clk': 193.80 MHz (PASS at 133.01 MHz)      mdio_master, seed 2
```

The worst `core_clk` path of the watchdog runs from a register of the bus
interface to the read data register (4.71 ns on seed 1, 5.25 ns on seed 2),
and that of the MDIO master from the frame sequencer to the MDIO drive
register (5.24 ns). Every crossing into or out of `wdog_clk` is a single
register-to-register hop of 0.9 to 1.4 ns, so no logic sits in front of a
synchronizer. This includes the Gray-coded trips counter into `core_clk`,
whose bits are launched by an oscillator period of at least 359 ns.

## 3 Utilization

The cells after synthesis are listed below.

| Cell | bypass_watchdog | mdio_master |
|---|---|---|
| LUT4 | 257 | 188 |
| CCU2C | 50 | 6 |
| TRELLIS_FF | 407 | 172 |
| TRELLIS_DPR16X4 | 0 | 0 |
| DP16KD | 0 | 0 |

The tap build of the watchdog (`VARIANT = 0`) holds only its bus responder
and was not placed.

## 4 Not checked

Out of context the units' ports are not placed, so no path that starts or
ends at a port is timed. Those are the bus inputs, the forwarder's retire and
head valid inputs, `rx_active` and `rx_reset`, the lock inputs, `core_reset` and `tx_reset`
(in the device they come from reset bridges), and the relay, MDC, MDIO and
PHY reset outputs. nextpnr times the crossings but applies no limit to them.
Only seeds 1 and 2 were run.
