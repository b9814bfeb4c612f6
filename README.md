# ribbonfish-dpi

A flow-classifying network probe for one LFE5U-85F, speed grade 7, CABGA554.
Six RGMII gigabit ports feed parsers that hash each frame's canonical
five-tuple with CRC-64/XZ. The hash selects one of two external 256K x 36
no-bus-latency SRAMs and a four-way bucket in it. A miss sends the first 32
payload bytes through 64 register-programmed masked comparators, and only a
match inserts the flow. Per-application, per-port statistics are kept on
chip and read through a 32-bit synchronous FIFO bridge. One Verilog source
builds the six-port tap (`VARIANT = 0`) and the three-pair inline unit
(`VARIANT = 1`).

The design is given in `doc/specification.rst`, what is seen at the pins and
registers in `doc/interface.rst`, the pin and bank plan in `doc/pin_plan.rst`,
the SRAM timing budget in `doc/sram_budget.rst` and the review of the plan in
`doc/design_review.rst`.

## Layout

The repository is laid out as follows.

| Folder | Contents |
|---|---|
| `rtl/` | synthesizable Verilog, one module a file, top level `probe_top` |
| `sim/` | behavioural models of the ECP5 primitives, for simulation only |
| `constraints/` | hand pin plan (`pin_plan.csv`) and the LPF generated from it |
| `flow/` | synthesis script, pin-plan generator and checker, report parsers, crossing check, placement picture |
| `model/` | bit-exact C++ reference model, traffic generator `rfgen`, `rfmodel`, occupancy run |
| `tb/` | Verilator top-level testbench against the reference model |
| `tests/unit/` | unit testbenches, one folder a unit, each with its own `run.sh` |
| `tests/cases/` | signature set, traffic settings, planted-fault table |
| `tests/faults/` | planted-fault runner |
| `murphi/` | Murphi models of the bank pipeline and of the manager, classifier and bank messages |
| `runs/` | run records with report excerpts |

## Build and test

The test command, which CI runs through `.ci/run`, is

    make -j 12 ci

It lints the RTL, runs the reference model's unit tests, every unit suite,
the testbench's CI set on the tap (and one inline case), checks the generated
LPF against the pin plan, synthesizes both variants with `synth_ecp5
-nowidelut` and packs them for the device with `nextpnr-ecp5 --pack-only`, and
runs the planted faults of `tests/cases/planted_faults.csv`, each of which
must be caught. `build/` holds every result; a stage reruns when the content
of its inputs changes.

Other targets, run outside CI:

| Command | What it does |
|---|---|
| `make model` | the two Murphi models (needs the `rumur` package) |
| `make pnr-tap`, `make pnr-inline` | full place and route on the committed seed (`SEED=n` for another), with the crossing check, the placement picture and the bitstream |
| `make pnr-seeds` | both variants on seeds 1 to 4; `STRICT=1` drops `--timing-allow-fail` |
| `make netlist-tap`, `make netlist-inline` | the top smoke test on the synthesized netlist (Verilator, about 7 minutes) |
| `make -C tb full` | the testbench's long set |
| `make -C tb coverage` | line coverage of `rtl/` by the testbench |
| `make -C model occupancy` | collision, misclassification and eviction rates at full table occupancy |
| `python3 flow/shell_check.py --netlists TAP INLINE --routed TAP INLINE` | shell identity of the two images |

Tools: Yosys 0.69, nextpnr-ecp5 0.11.1 with the Trellis database,
Verilator 5.046, Icarus Verilog 13, g++ 12 and Python 3, as installed on the
build machine; `.ci/run` installs the Debian packages it needs and stops if
one of these tools is missing.

## Status

The figures below come from commit 6bb9f66, the RTL of the last place and
route (netlist C of `runs/pnr_third/record.md`), and from the run records
named with them; a record names its own commit where its netlist was older.
What is met:

- The specification, the interface specification, the pin and bank plan, the
  SRAM timing budget and the review table of the plan.
- The reference model and its 59 unit tests; the traffic generator; the rates
  at full table occupancy (`runs/occupancy/record.md`: no collision in
  1,359,995 flows, 0.325 % misclassified against the generator's ground truth,
  every insert evicting once the table is full).
- Both Murphi models pass `make model`: the message model (2,044,204 states,
  126 s, `runs/model_messages/record.md`) and the bank pipeline model of the
  reworked engine (`runs/model_bank/record.md`).
- Out of context, three units meet their targets: the comparator array at
  141.5 to 155.9 MHz (64 slots) and 138.6 to 155.3 MHz (70 slots) against
  133 MHz (`runs/ooc_comparator/record.md`), the receive port at 171 to
  180 MHz on `rx_clk` and 157 to 165 MHz on `core_clk` against 167 and 133 MHz
  on four seeds (`runs/ooc_rx/record.md`), and the bank at 106.6 to 112.7 MHz
  on `sram_clk` against 100 MHz on four seeds (`runs/ooc_engine/record.md`).
- The testbench's CI set passes 24 of its 25 cases at full width against the
  model, with every verdict, counter, statistic and the final contents of
  both SRAMs checked; the 25th is a listed miss. It includes six-port line
  rate with no intake drop, every domain reset alone in mid-traffic, an
  access in the first cycle after each reset, and 800 ticks through three
  timestamp wraps on a build with 128 buckets a bank.
- Every unit suite passes; the engine suite lists one miss.
- The whole probe runs four-state in Icarus for both variants with no unknown
  control output after reset, and so do the receive port and comparator
  array alone.
- The top smoke test passes on the synthesized netlists of the tap and the
  inline unit of commit 75cb7a5 (35 checks each), with the block RAMs on the
  project's own DP16KD model because the installed one is an empty black
  box.
- The testbench covers 97.2 % of the RTL's lines (3,167 of 3,258, commit
  75cb7a5, `make -C tb coverage` on the full set); the only file below 90 %
  is `crc64_xz.v`, whose missed lines are functions evaluated at elaboration.
- Every port has its pin and I/O standard; 245 pins, no bank mixing 2.5 V and
  3.3 V, every RXC on a clock pin (`doc/pin_plan.rst`).
- Both variants synthesize and pack (49,205 LUT4, 2,809 CCU2C, 44,270
  flip-flops, 46 block RAMs, 1,329 DPR16X4, no multipliers for the tap).
- The four planted faults of `tests/cases/planted_faults.csv` are caught.
- In every place and route of both variants since the second
  (`runs/pnr_second/record.md`, `runs/pnr_third/record.md`), every receive
  clock meets 125 MHz, `sram_clk` meets 75 MHz (100.6 to 108.0 MHz) and
  `bridge_clk` meets 100 MHz (108.0 to 129.1 MHz); every clock crossing is
  synchronized and within its skew bound, and the shell check finds the
  shell modules identical and every pin cell on the same site in both
  images.

## Known issues

Every item below is open. A failing test stays in and is reported as a
listed miss (`tb/known_misses.txt`, `tests/unit/engine/known_misses.txt`).

1. The full device does not close on `core_clk`: 76.06 MHz at best against
   100 MHz (tap, seed 1, commit 6bb9f66), 72.08 on seed 2 and 75.35 for the
   inline unit (`runs/pnr_third/record.md`). The worst paths run from the
   crossing FIFOs' down outputs across the device into the flow manager,
   which also misses 100 MHz alone (item 2). Hold is not reported by
   nextpnr 0.11.1 for this device and was not checked.
2. The flow manager misses its out-of-context target: the pipelined
   sequencer that reaches line rate closes at 88.79 and 87.03 MHz against
   133 MHz, below its 100 MHz clock (`runs/ooc_manager/record.md`, run 18).
   The worst path now counts the free entries and free waiting slots that
   decide whether a second key may be in flight. New flows alone use 89 % of
   the pick cycles at six-port line rate, so the margin is small.
3. The design is larger than the unit table's estimates: about 6,660 LUT4 a
   bank against 4,000 for an engine with its SRAM controller, and about
   17,700 LUT4 for the flow manager with statistics.
4. Verdict time misses its budget. Testbench `verdict_time_long_header`
   (82-byte headers on six ports at once, one bank) fails as a listed miss at
   1,880 ns against the 1,833 ns the budget allows at the flow manager's
   output. The manager takes about 10 `core_clk` cycles from key to request
   and 6 from lookup result to verdict against 3 and 2, the receive port's
   key arrives about 60 ns after its allowance, and the budget itself misses
   the 1.85 us deadline by 33 ns in that case (specification, section 13.4).
   At line rate the largest verdict time is 1,333 ns against 1,481 ns.
5. A lookup that deletes an expired way returns its result 14 `sram_clk`
   cycles after issue against the budget's 12, because its flow end response
   goes first; the engine suite lists the case as a miss.
6. Not built: inline forwarding with its policy, the fail-open watchdog, the
   tap's record export and unmatched-flow sampler, and the MDIO master. The
   tap keeps its relays energized and its transmitters idle; the inline unit
   keeps its relays released.
7. The shell is not yet held in one floorplan. `flow/shell_check.py` compares
   the shell modules of both netlists and the pin cells of both routed
   images, but region constraints for the shell stalled the static placer's
   legalisation, so no region is used and the shell's placement may differ
   between the variants. The 70-slot closure of both variants is not done.
8. The crossing check (`flow/crossings.py`) passes on the routed tap (91
   crossings, largest pointer skew 0.584 ns against 7.0 ns), but it cannot
   time block RAM storage paths and leaves clock-network skew to its 1.0 ns
   margin.
9. The first-cycle cases cannot hold a key record or a bank request waiting
   across a receive, core or SRAM reset, because the reset empties the FIFO,
   so those cases time the first frame and the first lookups after the reset
   instead; the FIFO unit runs cover the first-cycle transfer itself.
10. After a core reset the intake drop count of each port reads zero while
    the core side is in reset, and the manager takes its first value after
    the reset as the base, so drops from before the reset can be counted
    again. This was found by reading the code; no test shows it yet.
11. The bridge sends at most one word every two clocks, because it learns
    that the host took a word one clock late.
12. RXC of ports 4 and 5 enter on general-routing clock pins of bank 3, so
    their clock delay differs from the other ports.
13. Pin timing of RGMII and the bridge is not analysed; nextpnr does not time
    I/O, and the SRAM interface has only its hand budget.
14. The occupancy run can only bound the collision rate below 2.2e-6 per flow,
    and it has no aging or bank latency.
15. The bank pipeline model takes about 4 minutes with 4 threads against the
    5-minute limit of `make model`, so it can time out on a loaded machine.
16. The manager's pipeline hazard rules are covered by its unit suite, its
    planted defects and the testbench, not by a proof, and the Murphi message
    model does not model the pipeline.
17. In the coverage build only, `reset_sram` fails with an SRAM setup
    violation at 928.693 us; the normal build passes it. The SRAM reset is
    asserted asynchronously to `sram_clk`, so the address and control output
    registers can change at any point of the cycle; the init pass that
    follows rewrites the table, but the pins' behaviour at that moment is not
    yet specified.
18. Release checks not yet run: four seeds of both variants without
    `--timing-allow-fail`, the bitstream, and the netlist smoke test of the
    inline variant.
