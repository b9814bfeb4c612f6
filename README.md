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
| `constraints/` | hand pin plan (`pin_plan.csv`), the LPF generated from it, the block RAM floorplan and the shell lock written by `flow/shell_lock.py` |
| `flow/` | synthesis script, pin-plan generator and checker, block RAM floorplan, report parsers, crossing, hold, capture and shell checks, wire-demand estimate, placement picture |
| `model/` | bit-exact C++ reference model, traffic generator `rfgen`, `rfmodel`, occupancy run |
| `tb/` | Verilator top-level testbench against the reference model |
| `tests/unit/` | unit testbenches, one folder a unit, each with its own `run.sh` |
| `tests/cases/` | signature set, traffic settings, planted-fault table |
| `tests/faults/` | planted-fault runner |
| `murphi/` | Murphi models of the bank pipeline and of the messages between port sequencers, bank front, classifier and bank |
| `runs/` | run records with report excerpts |

## Build and test

The test command, which CI runs through `.ci/run`, is

    make -j 12 ci

It lints the RTL, runs the reference model's unit tests, every unit suite,
the testbench's CI set on the tap and the inline unit's cases, checks the generated
LPF against the pin plan, synthesizes the shell once and both variants
around it with `synth_ecp5 -nowidelut`, checks that the two netlists hold
the same shell, packs them for the device with `nextpnr-ecp5 --pack-only`, and
runs the planted faults of `tests/cases/planted_faults.csv`, each of which
must be caught. `build/` holds every result; a stage reruns when the content
of its inputs changes.

Other targets, run outside CI:

| Command | What it does |
|---|---|
| `make model` | the two Murphi models (needs the `rumur` package) |
| `make pnr-tap`, `make pnr-inline` | full place and route on the committed seed (`SEED=n` for another, `THREADS=n` threads, default 4, router1 unless `ROUTER=router2`) with the block RAM floorplan, the shell lock, the crossing check, the hold check, the half-period SRAM capture check, the placement picture and the bitstream; `LOCKED=0` places without the lock; with `make -k` the checks and the bitstream are made when a clock fails |
| `make shell-lock` | writes `constraints/shell_lock.txt` from the tap placed with `LOCKED=0` |
| `make shell-check` | compares every shell cell, net and site of the two routed images |
| `make unit-table` | cells of each unit after synthesis with the units kept whole |
| `make pnr-seeds` | both variants on seeds 1 to 4; `STRICT=1` drops `--timing-allow-fail` |
| `make netlist-tap`, `make netlist-inline` | the top smoke test on the synthesized netlist (Verilator, about 7 minutes) |
| `make -C tb full` | the testbench's long set |
| `make -C tb coverage` | line coverage of `rtl/` by the testbench |
| `make -C model occupancy` | collision, misclassification and eviction rates at full table occupancy |

Tools: Yosys 0.69, nextpnr-ecp5 0.11.1 with the Trellis database,
Verilator 5.046, Icarus Verilog 13, g++ 12 and Python 3, as installed on the
build machine; `.ci/run` installs the Debian packages it needs and stops if
one of these tools is missing.

## Status

The figures below come from the RTL of this commit and the run records
named with them; a record names its own commit where it is older. The RTL
differs from that of commit cf494e8 in the forwarder only, which counts a
frame as sent once its last byte has left the transmit pins
(specification, section 10.3). The tap sequencers' key memory and the
group-wise table loader that followed cf494e8 were withdrawn, because the
tap routed slower with them (`runs/pnr_ninth/record.md`). The tap
therefore synthesizes to the netlist that routed in
`runs/pnr_eighth/record.md` (netlist N1), with the same placement on seed 2.
The testbench's CI set, full set, planted faults and line coverage, the
unit suites, lint, the flow-check suite and the netlist smoke test were run
on this RTL. What is met:

- The specification, the interface specification, the pin and bank plan, the
  SRAM timing budget and the review table, with the flow manager split
  (specification, section 5) and its review findings 17 to 21.
- The reference model and its 70 unit tests, including the hand-over rule
  and the two-step key intake; the traffic generator; the rates at full table
  occupancy (`runs/occupancy/record.md`).
- Both Murphi models find no error: the message model of the split (port
  sequencers, request switch, bank front, engine and comparator, 2,562,303
  states, 26 s on 15 threads, `runs/model_messages/record.md`) and the bank
  pipeline model with the new order (28,547,849 states,
  `runs/model_bank/record.md`).
- The testbench's CI set passes 47 of its 48 cases (the other is the listed
  miss of item 26) at full width against the model with every verdict,
  counter, statistic, record and the final SRAM contents checked: the old cases, six-port line rate with no intake drop, each domain
  reset alone in mid-traffic and the first access after it, the split's cases
  (`unmatched_pair_line_rate`, `bank_overload_recovers`,
  `reset_rx_waiting_keys`, `verdict_latency_worst`,
  `waiting_burst_fairness`), `drop_count_core_reset`, the tap's export and
  bridge rate, MDIO, the inline unit's forwarding, policy, overflow and
  watchdog cases, and the cases of the bridge around domain resets
  (`bridge_count_power_up`, `bridge_after_host_reset`,
  `bridge_after_core_reset`) and of ends reaching a bank front in successive
  cycles (`front_end_refill`), and `sent_count_tx_reset`, in which no frame
  cut at the pins by a transmit reset counts as sent. Each of those five
  failed on the RTL before its change. The full set passes 87
  cases with the listed misses of items 22 and 26, each of the 79 planted faults
  of `make -C tb faults` is caught, and the CI set covers 98.0 % of the
  RTL's lines (4,705 of 4,802, `make -C tb coverage`; `crc64_xz.v` is the
  one file below 90 %, at 39.5 %). The worst verdict at the flow manager's output is 1,746 ns
  against the 1,793 ns that the budget allows there (82-byte headers, six
  ports, one bank), and 1,254 ns against 1,441 ns at line rate. The largest
  frame-start latency at the pins is 1,659 ns (`forward_latency_worst`,
  six directions).
- A write to the domain reset register waits for every earlier answer, and
  the commands after it are answered in order once every pulsed domain is
  out of reset, a host reset included (interface specification, section
  2.1). A bank front decides every end with that end's own entry.
- Every block RAM has its site in a floorplan (specification, section 14.1,
  `constraints/block_ram_floorplan.csv`), bound before placement by
  `flow/floorplan.py`, which stops the run when a block RAM has no site or
  two share one (flow-check suite, 65 passed). It cuts the tap's wire
  demand by 18 % and router2's overuse by half (`runs/pnr_seventh`).
- The tap routes. It packs to 63,830 of the 83,640 TRELLIS_COMB sites
  (76 %) and 200 of the 208 block RAMs, and with the floorplan, the static
  placer and router1 it routed on seeds 2 and 3 in about 2 h 40 min
  (`runs/pnr_eighth/record.md`, with its picture), and on this RTL
  again to the same routed images (`runs/pnr_ninth/record.md`). Every clock
  but `core_clk` meets its target there: `sram_clk` 84.4 and 86.2 MHz
  against 75, the bridge clock 123.4 and 128.3 against 100, and every
  receive clock 132.3 MHz or more against 125. On both images the crossing
  check (109 crossings, least skew margin 0.561 ns), the hold check (no
  negative slack, worst 0.042 ns) and the half-period SRAM capture check
  (72 registers, latest arrival 3.57 ns against 5.67 ns) pass, and
  `ecppack` writes the bitstream. The inline unit packs to 71,927 sites
  (86 %) and 180 block RAMs and places, but has not routed.
- Unit suites of every unit pass; the port sequencer suite lists one miss.
  The bridge's unit bench runs the bridge with the real reset control.
- The netlist smoke test passes on both variants (`make netlist-tap`,
  `make netlist-inline`, 35 checks each) with models of the tristate
  buffer and of the narrow block RAM modes, and `tests/unit/models` checks
  the block RAM model against a reference memory.
- Out of context against 133 MHz unless noted: port sequencer of the tap
  132.86/142.59/136.69/133.67 on seeds 1 to 4, comparator array
  145.84/144.32, bank front 136.00/137.12/135.37/136.86, flow registers with
  tick control 156.40/160.00, statistics 154.39/152.74, bank engine
  101.90/103.21/100.77/101.71 MHz on `sram_clk` against 100
  (`runs/area_cuts/record.md`); request switch 158.33/164.96, classifier
  switch 145.35/146.05, tap export 139.70/142.67, bridge `core_clk`
  160.98/154.94, watchdog 212.13/190.51 and MDIO master 190.99/193.80
  (`runs/ooc_*`, earlier commits).
- The host bridge moves one word a cycle in both directions (unit bench
  `tests/unit/bridge` and testbench `bridge_rate`).
- The half-period path from the SRAM's falling-edge input registers to the
  fabric is bounded after routing by `flow/capture_check.py` from the routed
  SDF (SRAM interface budget, section 4). Its suite plants eleven faults,
  each caught.
- Both variants take one synthesized shell: `make synth-shell` synthesizes
  the receive ports, the bridge and both banks once, each variant reads
  that netlist in, and `make shell-netlist-check` (in CI) fails when the
  two netlists' shells differ (specification, section 14.2). The shell lock
  (`constraints/shell_lock.txt`, written by `flow/shell_lock.py` from the
  routed tap of seed 2) binds all but one of its 40,893 groups in the inline
  unit, where the packer clusters some shell cells otherwise than in the
  tap. On netlist C the lock and the shell check held in both variants
  (`runs/shell_lock/record.md`).
- The crossing check, the pin plan and the planted faults (F001 to F008, each
  caught) as before.

## Known issues

Every item below is open. A failing test stays in and is reported as a
listed miss (`tb/known_misses.txt`, `tests/unit/*/known_misses.txt`).

1. `core_clk` fails in the routed tap: 80.0 and 79.5 MHz against 100 MHz
   (seeds 2 and 3, `runs/pnr_eighth/record.md`, the same netlist and
   placement as this RTL's tap), 509 endpoints below 10 ns on seed 2. The
   worst paths start at block RAM outputs that have no output register
   (4.85 ns clock to output): the banks' response FIFOs into the bank
   fronts' response decode (-2.50 ns) and the sequencers' window memories
   into the classifier switch's six-way merge (-1.90 ns, 254 endpoints).
   The next fix is a register on both outputs.
2. The inline unit has not routed. Router1 left 89,463 arcs of cf494e8's
   inline unit after 9,710 s, and 127,702 and 116,616 arcs of 983d94b's
   after about 4,900 s, when the runs were stopped; router2 meets a floor
   near 29,000 overused wires on the tap (`runs/pnr_seventh`). Its routed
   timing, its hold, crossing and capture checks, its bitstream and the
   shell check therefore do not exist. Its placed wire demand is
   12 % above the tap's (`runs/pnr_ninth/record.md`), mostly in
   the receive ports and the port sequencers, with the sequencers' window
   memories (eight block RAMs each, read 288 bits at a time), their 264-bit
   compare offers to the classifier switch and the forwarder the largest
   single parts. Two changes that cut the tap's estimated demand by 7 %
   made router1 slower and were withdrawn, so a cut must be judged by a
   routed run.
3. The device stays full. The tap uses 76 % of the logic sites and 96 % of
   the block RAMs, the inline unit 86 % and 87 %. The forwarder is about
   10,000 LUT sites against the 4,000 of the unit table, and the split flow
   manager about 19,800 LUT4 in the tap and 17,500 in the inline unit
   (specification, section 13.9). The cuts left are listed in `runs/area_cuts/record.md`; a second
   pass over the forwarder and MDIO found no cut that keeps the behaviour at
   the ports and shows in the full flow.
4. With the shell lock, in which all but one of the inline unit's 40,893
   groups are bound, the static placer's strict legalisation of the inline
   unit's other cells did not end within an hour on two seeds of 983d94b,
   nor within 58 minutes of its run on seed 2 of this RTL, so no locked
   inline image exists and the shell check cannot run.
5. Out-of-context targets missed: the bridge's `host_clk` 124.66 and
   126.15 MHz on seeds 1 and 2 (108.74 to 124.70 over eight seeds) against
   133 (`runs/ooc_export/record.md`); the forwarder's `tx_clk` 136.86 and
   131.93 MHz (heap placer) against 167 (`runs/area_cuts/record.md`). The
   verdict merge was not timed again after its record stream changed (last
   figure 135.92 MHz).
6. The port sequencer's `key_ready`, `window_ready` and `tail_ready` depend on
   the sequence number of the record shown at its input, not only on its own
   registers, against the rule of specification section 5.1; its suite lists
   the case as a miss.
7. A port sequencer keeps one record in flight, so at line rate of new flows
   some flow-start records and samples are dropped and counted (tap event
   drops); flow starts are also dropped right after a core reset (5 in
   `drop_count_core_reset`).
8. Full-rate bridge output needs the host to hold TXE_N high for at least two
   edges whenever it raises it (interface specification, section 1.5). This
   is an assumed property of the host's FIFO chip and has not been checked
   against a datasheet.
9. The message model's design run has one bank front; two fronts were decided
   only with one flow per bank and no bank reset, and two fronts with a bank
   reset and three frames a port timed out undecided. Its counterexample of
   an entry left in its hit walk after a port reset is fixed in the model and
   the specification but has no RTL test yet. The bank pipeline model passes
   within the five-minute limit only with many threads (224 s on 15); it fails
   the limit on 3 threads.
10. Test gaps: the sequencer suite does not catch two of its planted
   defects, the one that drops the waiting-slot check of the direct release
   path and the one that lets a no-match end go without waiting for its tail
   (the slower no-match release path is never exercised). The comparator suite applies resets
   only with the window stream drained, and no check at the ports can see
   its hold released one cycle early (the first window after the hold reads
   the table one edge after the last write lands). The front suite does not
   check the end FIFO's drain rate or its fill at exactly 64. The equivalence
   of the ring write queue and of the reworked forwarder with the designs
   they replaced was checked by random simulation outside the repository,
   not by proof. The scoreboard accepts an unclassified verdict flagged pending-table-full
   without checking that the table was full, except in `front_end_refill`.
   In simulation both bridge FIFOs come up in the same cycle, so
   `bridge_count_power_up` needs the board to hold the response FIFO down
   four edges longer; the first-cycle cases take the first edge at which both
   FIFOs are up and the resets released as the bridge's earliest push, as the
   testbench does not observe `reset_busy`.
11. The watchdog's receive activity includes RX_ER-only states, so a false
    carrier with no frame retired in the next window could trip it. Its
    heartbeats catch a stopped clock or a domain held in reset, not a hung
    flow manager.
12. A bank front holds 16 in-progress entries and a sequencer 16 frames
    (specification, section 13.5). Six ports of minimum frames that all open
    flows in one bank fill the entries, and that bank's keys then wait at the
    request switch.
13. RXC of ports 4 and 5 enter on general-routing clock pins of bank 3, so
    their clock delay differs from the other ports.
14. Pin timing of RGMII and the bridge is not analysed; nextpnr does not time
    I/O, and only the SRAM interface has its hand budget.
15. The crossing check cannot time block RAM storage paths and leaves
    clock-network skew to its 1.0 ns margin; the crossings of the watchdog
    and the forwarder are not yet in the specification's crossing table.
16. The first-cycle cases cannot hold a record or a bank request waiting
    across a reset, because the reset empties the FIFO.
17. The occupancy run can only bound the collision rate below 2.2e-6 per flow,
    and it has no aging or bank latency.
18. The 70-slot closure of both variants is not done.
19. Release checks not run: four seeds of both variants without
    `--timing-allow-fail` (`core_clk` fails on the tap and the inline unit
    has not routed) and a bitstream of the inline unit. The tap's bitstream
    was never loaded into a device.
20. The half-period SRAM capture check has run on the routed tap of
    cf494e8 only; the inline unit's 72 paths are unchecked. Its 1.0 ns
    margin rests on an assumed PLL duty cycle of 45 % to 55 % and clock
    skew, which the SDF gives as zero.
21. A receive reset requested while the port's RXC stops keeps the bridge
    waiting until the port is found absent (53 us), and commands wait that
    long.
22. The testbench's full set runs every CI case on the inline unit as well,
    and four of its cases are listed misses there (`tb/known_misses.txt`):
    the export and bridge-rate cases need the tap, and
    `verdict_after_rx_reset` is item 26. `drop_count_core_reset`
    on the inline unit reads intake drops of 0 after the second core reset
    where 1 is expected on some seeds (seed 2 at cf494e8, ports 1 and 4;
    seed 1 at ae34a5a); it passes on seeds 1 and 3 at cf494e8, so it is not
    listed, and its cause was not analysed. The forwarding checks accept a
    frame missing or cut within 70 us before a receive or transmit reset and
    leave counter events within about 1 us of a core reset's end open, so
    they are weaker near resets.
23. Register reads that wait for a counter sweep: the flow manager's
    counters answer within 33 `core_clk` cycles and the port counters within
    48 (interface specification, sections 3.3 and 3.4), where other
    registers answer within a few cycles.
24. A comparator commit now holds the array input for up to 280 cycles
    (263 measured) where it held it for 32, because the loader writes all 256
    words of a lane's match tables (specification, section 7). A host that
    commits slots back to back therefore takes most of the array's input
    time while it does so.
25. The threaded `opt_clean` of the installed Yosys crashed in two of seven
    syntheses of the inline unit run here (a segmentation fault in a CI run and a
    double free in a trial run), on RTL that synthesized cleanly otherwise.
    Every synthesis run of the Makefile therefore sets `YOSYS_MAX_THREADS=1`;
    three inline runs passed that way with the same cell counts. The cause in
    Yosys was not looked into.
26. A verdict of a frame dropped by a receive reset can still leave the
    flow manager one or two `core_clk` cycles after the port's `port_down`
    rises, against specification sections 5.7 and 12. The port sequencer
    acts on `port_down` one edge late and keeps a verdict already offered
    across the reset, and the verdict merge takes offers without regard to
    `port_down`. `verdict_after_rx_reset` shows it on both variants and is a
    listed miss. In the inline unit such a verdict reaches its direction's
    queue after the queue was emptied and is counted as a stray verdict, so
    no frame takes it. On the inline unit the same case also finds that a
    frame started in the two `tx_clk` cycles before the receive reset
    reaches its queue leaves the pins as preamble and start delimiter only,
    without the TX_ER that section 12 requires. The fix (a registered
    `port_down` mask in the verdict merge, and the sequencer withdrawing its
    offer on the reset) passed the case and the CI set on a copy of the RTL
    but is not in this RTL, whose layout was in progress. A verdict shown
    in the first cycle of a port's down period was loaded at the edge that
    raised `port_down`, so the testbench counts it as released before the
    reset.
27. A receive reset can drop the statistics update of a frame whose verdict
    was released one or two cycles before the sequencer saw the reset,
    because the sequencer clears its statistics pick, against specification
    section 8 (every frame with a verdict and a tail is counted). It was seen
    with a reset during a burst of waiting-key answers (a 1,522-byte first
    frame on port 0 and 15 minimum frames of its flow on port 1) and in 40
    line-rate resets, in runs outside the repository; no committed case
    covers it.
