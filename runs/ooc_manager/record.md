# Out-of-context timing of flow manager and statistics

The flow manager and the statistics block were placed and routed together, out
of context, for the LFE5U-85F-7 in the CABGA554 package with a 133 MHz
requirement on `core_clk` (a third above the 100 MHz operating clock). The
wrapper `ooc_manager.v` joins the statistics port of the manager to the
statistics block and splits the register bus at 0x1000. The target was not
met, and neither was the 100 MHz operating clock. The pick of the pipelined
sequencer now loads only the fetch stage, the queues are popped one cycle
later, and the register read takes one more step. The worse of the
two seeds rose from 64.87 MHz (run 13) to 87.03 MHz (run 18).

## Flow

The run script synthesizes once and then places and routes one seed. `RTL`
selects the source folder and `OUT` the result folder (by default `rtl` and
`build/manager2/ooc`). Both are taken from the script's own folder, so other
folders are given as absolute paths.

```
SYNTHESIZE=1 runs/ooc_manager/run.sh 1 static    # synthesis, then seed 1
runs/ooc_manager/run.sh 2 static                 # seed 2 on the same netlist
```

The commands inside are the following.

```
yosys -p "read_verilog rtl/flow_manager_select.v rtl/flow_manager_fifo.v rtl/flow_manager_ring.v \
    rtl/flow_manager_registers.v rtl/flow_manager.v rtl/statistics.v runs/ooc_manager/ooc_manager.v; \
    synth_ecp5 -nowidelut -top ooc_manager -json ooc_manager.json"          (TMPDIR=/tmp)
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --json ooc_manager.json \
    --freq 133 --seed N --placer static --router router2 --report report.json --detailed-timing-report
```

Each nextpnr run is single-threaded; two seeds ran side by side. One run of
the pipelined netlist takes 8 to 17 minutes.

## Results

The netlist of run 18, which is the committed RTL, was routed with two seeds,
as listed below.

| Seed | Fmax (MHz) | Requirement | Critical path |
|---|---|---|---|
| 1 | 88.79 | 133 | sequencer register through the free-entry count (a 32-bit population count on carry chains) to the key-room flag, 2.97 ns logic and 8.29 ns routing |
| 2 | 87.03 | 133 | waiting-slot register through the free-slot count to the key-room flag, 3.66 ns logic and 7.83 ns routing |

The utilization of this netlist (nextpnr, seed 1) is listed below.

| Resource | Used | Available | Share |
|---|---|---|---|
| TRELLIS_COMB (LUT4 and CCU2C halves) | 23,700 | 83,640 | 28 % |
| TRELLIS_FF | 14,211 | 83,640 | 16 % |
| TRELLIS_RAMW (distributed RAM) | 370 | 10,455 | 3 % |
| DP16KD | 22 | 208 | 10 % |
| MULT18X18D | 0 | 156 | 0 % |

Yosys reports 17,614 LUT4, 1,610 CCU2C, 370 TRELLIS_DPR16X4, 22 DP16KD and
14,211 TRELLIS_FF, against 17,660 LUT4 and 13,993 TRELLIS_FF for run 13. The
first step of the register read (three groups of eight counters and one word
of each port) adds 289 flip-flops to run 17. The block RAMs are unchanged: ring
windows (8), ring tuples (3), frame lengths and verdict applications (2) and
statistics counters (9).

Lines from the seed 1 report:

```
Info: Max frequency for clock 'core_clk': 76.08 MHz (FAIL at 133.00 MHz)      (after placement)
ERROR: Max frequency for clock 'core_clk': 88.79 MHz (FAIL at 133.00 MHz)     (after routing)
Info: 2.97 ns logic, 8.29 ns routing
Info:  legend: * represents 67 endpoint(s)
Info: [ -3744,  -3214) |+
Info: [ -3214,  -2684) |*+
Info: [  -564,    -34) |******************+
```

The slack histogram puts fewer than 200 endpoints below -2.68 ns at 133 MHz.
An endpoint fails at 100 MHz below -2.48 ns, so these and a few more would
also fail there. Run 13 had about 3,600 endpoints below -0.56 ns and a few
hundred below -2.5 ns.

The core reset drives eight local copies, each asserted asynchronously by
`core_reset` and released one cycle later; their loads were counted on the
yosys netlist of run 14 and are listed below.

| Copy | Block | Loads |
|---|---|---|
| `port_reset` | port counters | 1,345 |
| `flag_reset` | ring frame flags | 1,152 |
| `counter_reset` | flow manager counters | 768 |
| `sequencer_reset` | pipeline, senders, feeder, walker, tick | 525 |
| `table_reset` | entry and waiting-slot control | 352 |
| `ring_reset` | record intake and retirement | 181 |
| `bus_reset` | register bus and settings | 94 |
| `statistics_reset` | statistics clear and pipeline control | 77 |

## Iterations

The table below lists every routed run and the placement estimate of the
runs that were stopped before routing ended.

| Run | Change | LUT4 | FF | Placer, router | Fmax (MHz) | Critical path |
|---|---|---|---|---|---|---|
| 1 | first netlist | 23,479 | 11,930 | static, router1 | 42.71 | event index through a multiplier (table part-select) to the ring address |
| 2 | AND-OR table reads | 20,957 | 12,323 | static, router1 | 49.81 placed, routing stopped after 25 min | not reported |
| 3 | distributed RAM copies, decide and apply stages, fewer resets | 17,507 | 12,691 | static, router2 | 50.56 | window valid, ring check, round robin, ready, 286-bit select |
| 4 | granted intake and retirement | 16,926 | 12,895 | static, router2 | 62.39 | event index, 32-entry field select, ring address |
| 5 | candidate pipeline, walker, register read, tick, sender, round robin | 16,683 | 12,957 | static, router2 | 78.51 | same as run 4 |
| 5 | same netlist | | | heap, router2 | 71.26 placed, stopped | not reported |
| 6 | entry read in two steps | 16,716 | 13,126 | static, router2, seeds 1 and 2 | 94.52, 84.38 | head-link select (a 5.1 ns route), ring flag read |
| 7 | head link and ring flags in two steps | 16,766 | 13,268 | static, router2, seeds 1 and 2 | 77.26, 93.55 | FIFO full to the shadow-queue write enable, result count to the key copy enable |
| 8 | registered FIFO flags, phase-only copy enables | 16,764 | 13,282 | static, router2, seeds 1 and 2 | 91.34, 89.47 | event index to the owner-tuple distributed RAM (a 9.0 ns route), ring retirement grant to the ring flag read |
| 9 | pipelined sequencer, four-key queue in the ring, local reset copies, data registers without reset | 17,649 | 13,854 | static, router2, seed 1 | 42.54 (seed 2 stopped) | key decision in decide, busy vector, pick, result queue pointers |
| 10 | every entry a key in decide may take counted as busy | 18,038 | 13,854 | static, router2, seeds 1 and 2 | 54.16, 49.72 | key forwarding flag or chosen free entry, busy vector, pick, ring key pointer |
| 11 | busy vector registered, keys left out of it, feed room registered | 17,705 | 13,890 | static, router2, seeds 1 and 2 | 63.11, 56.42 | entry states, claimed-entry mask, lowest free entry; list tail select to the waiting-slot link |
| 12 | last-slot flags in the waiting slots, registered free-entry vector | 17,630 | 13,955 | static, router2, seeds 1 and 2 | 64.86, 61.92 | claimed-slot mask through the lowest free slot (both seeds) |
| 13 | registered free-slot vector | 17,660 | 13,993 | static, router2, seeds 1 and 2 | 64.87, 65.80 | pick through the chosen index into the busy vector of the next cycle (both seeds) |
| 14 | fetch stage added to the busy vector after its register, not from the pick (not kept) | 17,536 | 13,993 | static, router2, seeds 1 and 2 | 57.18, 57.35 | fetch index compare in the busy lookup, pick, result queue pointers and flags |
| 15 | registered pick stage ahead of fetch, pops and busy vector from it, non-key events every second cycle (not kept) | 17,616 | 14,009 | static, router2, seed 1 | 75.00 | applied target through the claimed-entry mask and the lowest free entry to the read stage |
| 16 | pick loads fetch, pops from registered takes, busy vector from the stages, free vectors registered one cycle ahead | 17,554 | 13,992 | static, router2, seeds 1 and 2 | 89.87, 72.38 | response hold flag through the pick to the fetch index; key in decide through the response choice to the 87-bit response select of fetch (a 6.2 ns route) |
| 17 | busy bits of candidates and response words looked up one cycle ahead, response word selected in fetch | 17,523 | 13,922 | static, router2, seeds 1 and 2 | 86.42, 80.67 | slot flags of the oldest ring slot to the retirement offer; counter number through the 24-way counter select to the register read |
| 18 | register read in two steps, counters in groups of eight and port words by port | 17,614 | 14,211 | static, router2, seeds 1 and 2 | 88.79, 87.03 | free-entry count to the key-room flag; free-slot count to the key-room flag |
| 19 | retirement flags of every ring slot kept combined (not kept) | 18,319 | 14,403 | static, router2, seeds 1 and 2 | 81.75, 81.25 | free-count flags, and the ring's key read pointer through the key queue, through the pick to the fetch index |

The statistics block was also placed alone: 72.6 MHz before the extra RAM
output register, 111.8 MHz after it (static placer; 98.9 MHz with heap).

The first netlist used variable part-selects with strides such as 13 and 15
bits to read table fields. Yosys built them as shifters behind a multiplier
(one MULT18X18D) and the path from the event index through the multiplier to
the ring address ran at 42.7 MHz. All table reads were rewritten as AND-OR
selects in a small module, and fields read by one entry at a time (bucket,
signature, pending index, application) were copied into distributed RAM, which
also brought the LUT count from 23,479 to 17,507.

The next critical path was the record intake: the ring range check (an 8-bit
subtraction), a round-robin choice, the ready output and the 286-bit record
select in one cycle (50.6 MHz). Intake now grants a port in one cycle from
registered eligibility and takes the record in the next. The round-robin
function was rewritten as six fixed-priority choices and a select, and the
retirement of ring slots got the same grant step.

Block RAM outputs on the ECP5 have about 5 ns clock-to-output without the
output register, which yosys does not use. Every block RAM output now goes
straight into a register: the statistics read-modify-write pipeline gained a
stage (forwarding from the three newest writes, with the address matches found
one stage early), and the ring tuple and retirement reads gained one register
each. The statistics block alone went from 72.6 MHz to 111.8 MHz.

Further cuts: the sequencer decision is registered before it is applied
(decide and apply stages), the epoch and owner checks and state decodes are
made in the read stage, the candidate events are found two cycles ahead with
the lowest set bit isolated by the carry chain (v AND -v), the waiting-list
walker reads a slot in one cycle and releases it in the next, the register
read is decoded and selected over three cycles, the tick counter counts down,
the request senders take the queued state from the tag queue, data registers
lost their resets (the reset net had 12,700 loads out of context), and the
entry, head-link and ring-flag reads were split into two registered steps.
The event time grew from 3 to 6 cycles.

The sequencer of run 8 handled one event at a time in 5 cycles, and a new flow
needs 6 events, so it took a key about every 200 ns where six ports at line
rate bring one every 112 ns. In run 9 the stages were made a pipeline that
starts an event every cycle. An event waits while another event of its entry
is ahead of apply, events that free an entry or take its waiting list wait
while a key is in flight, and keys ahead of a key are forwarded in its decide
stage. The first netlist put the key's decision in decide on the pick path
(through the busy vector), which set 42.5 MHz. Run 10 counted every entry a
key could take as busy, and run 11 registered the busy vector and left keys
out of it, because a key changes only free entries and waiting lists, which no
event in flight with it reads (63.1 MHz).

Run 11 then showed the allocation paths: the lowest free entry found from the
live entry states with the entries claimed by keys in flight masked out, and
the append reading the list tail of its entry through a 32-way select. The
tail select was replaced by a last-slot flag and an owner in each waiting slot
(run 12), and the free-entry and free-slot vectors are now registered copies
with the entries and slots taken in the last two cycles masked (runs 12 and
13).

The core reset was split into local copies, each asserted asynchronously by
`core_reset` and released one cycle later, with a `keep` attribute on the
process so that yosys does not merge them. Record fields, event words, stage
contents, response words, verdict data, ring event fields, retirement ports
and the statistics pipeline data lost their resets; valids, states, pointers,
counters and settings keep them.

## Registered pick

Up to run 14 the pick drove, in the cycle it was made, the stage registers,
the busy vector, the response hold flags, the result queue pointers and the
ring's key pointer. From run 16 the pick loads the fetch stage and nothing
else. Its takes (response, result, key) are registered and pop the queues
one cycle later, and the heads they take are masked in that cycle. The
picked entry is not in the busy vector in that cycle either, so only a key
may follow any other event, and a key never follows a key. The busy vector
is made from the fetch, gather and read stages alone. From run 17 the busy
bits of the next candidates and of the next response words are looked up one
cycle ahead, which takes the 32-way lookups off the pick, and the response
word is selected in the fetch stage from a registered bank bit.

Keys are therefore at least two cycles apart, so no key is in decide while
another one is in read. The free-entry and free-slot vectors are registered
one cycle ahead of the read stage without the entry and slot of the keys then
in decide and apply, which takes the claimed-entry mask off the lowest-free
search. The hazard checks, the candidate pipeline and the key forwarding of
the decide stage are unchanged, and an event is applied five cycles after its
pick as before.

The pick rate needed at line rate is derived below. A minimum frame with its
preamble and gap takes 84 bytes, 672 ns at 1 Gbit/s, so six ports bring one
frame every 112 ns, 11.2 `core_clk` cycles at 100 MHz. Every non-key event
takes two pick cycles and a key takes one of the cycles between them. The
events of a frame and the pick cycles they need are listed below.

| Frame | Events | Pick cycles, run 13 | Pick cycles, run 16 on |
|---|---|---|---|
| new flow, classified | key, lookup response, feed, comparator result, tail, insert response | 6 | 10 |
| repeat of a known flow | key, lookup response | 2 | 2 |
| `line_rate` case (three new flows to one repeat) | 5 on average | 5.0 | 8.0 |

Traffic of new flows alone therefore fills 10 / 11.2 = 89 % of the pick
cycles, and the mix of the `line_rate` case 8.0 / 11.2 = 71 %. Walker
releases of waiting keys do not use the pick.

The testbench results of the changed sequencer are listed below. The CI set
was run on the RTL of each run with the listed miss `verdict_time_long_header`
failing as listed.

| Run | CI set | `line_rate` verdict time min / median / max (budget 1,481 ns) | Intake drops |
|---|---|---|---|
| 15 | 23 passed, `line_rate` failed | 872 / 1,179 / 1,495 ns, one verdict over the budget | 0 |
| 16 | 24 passed | 1,056 / 1,167 / 1,380 ns | 0 |
| 17 | 24 passed | 1,056 / 1,167 / 1,380 ns | 0 |
| 18 | 24 passed | 1,056 / 1,167 / 1,380 ns | 0 |
| 19 | 24 passed | 1,056 / 1,167 / 1,380 ns | 0 |

Run 15 put a registered pick stage ahead of fetch, which added a cycle to
every event and pushed one verdict over the budget, so from run 16 the pick
loads the fetch stage directly and only the pops are delayed. The verdict
times of run 13 were not measured with the same testbench.

## Cause of the miss

Up to run 14 the pick set the limit. In one cycle it looked up the busy state
of each candidate's entry, chose by priority and drove what the choice moved:
the stage registers, the result queue pointers, the ring's key pointer, the
response hold flags and the busy vector of the next cycle. These paths had
3.7 ns of logic and 11.5 ns of routing in runs 12 and 13, because the
candidates, the busy vector and the queues they drive are spread over the
die. Run 14 took the chosen index out of the busy register by adding the
fetch stage after it, but that put a compare on the pick's inputs and lost
8 MHz, so the RTL of run 13 was kept then.

The registered pick of runs 16 to 18 removed those paths, and in runs 17
and 18 the pick no longer appears as the critical path of either seed. The
limit moved to wide reads that gather from registers spread over the die:
the register read of the 24 flow manager counters (run 17, now two steps),
the retirement flags of the oldest ring slot (run 17, seed 1) and the
count of free entries and free waiting slots, a 32-bit population count of
the table states compared with 8, which decides whether more than one key
may be in flight (run 18, both seeds). Run 19 kept the four retirement
flags of each ring slot combined in one more vector, which moved the ring
path off the top but added 700 LUT4 and brought the pick back as the
critical path of both seeds (81.8 and 81.3 MHz), so it was not kept.

Further fixes, not made: count the free entries and slots from the
registered free vectors of the read stage, or keep a running count updated
by the applies, so the population count leaves the path from the table;
duplicate the stage registers that fan out to the entry table; and place
the sequencer, the table and the ring flags in one region. The worst paths
of runs 17 to 19 have 1.9 to 3.7 ns of logic and 7.8 to 10.5 ns of routing.

In run 8, routing, not logic depth, set the remaining paths. Those critical
paths have four to six LUT levels (1.5 to 2 ns of logic) and 9 to 11 ns of routing,
with single hops of 3 to 5 ns. They are high-fanout enables and wide selects
that gather from all 32 entries or 192 ring slots spread over the die. Out of
context the clock and reset are not promoted to global networks, so the clock
alone is a 13,000-load local net, and the router needs 20 to 60 iterations
to remove overuse.

The run 8 critical path of seed 1 read, with its report lines:

```
Info:   clk-to-q  0.46  0.46 Source manager.event_index...Q
Info:    routing  9.04  9.50 Net ... -> tuple_for_events ... DPRAM_COMB3.A
Info:      logic  0.21  9.71 ... tuple_for_events.0.1_DO
Info:    routing  0.91 10.62
Info:      logic  0.21 10.83 ... read_entry_tuple.DI
```

The fix proposed then was structural: keep the sequencer's table in distributed
RAM written by one port (read-modify-write from the fetched record) so that
reads are local, duplicate the registers that drive wide enables, and give
the ring flags one register stage per port group near their users. A timing
check in the full design with global clock and reset is also needed, since
the out-of-context figures include the local clock net's congestion.

## Not checked

- Only the static placer was used for runs 6 to 19; the heap placer was
  tried once on an earlier netlist and placed worse (71.3 MHz estimate).
- No multicycle or false path is used or needed.
- Run 9 was routed on seed 1 only; seed 2 was stopped when seed 1 showed the
  pick path. Run 15 was routed on seed 1 only, because its RTL failed the
  `line_rate` case.
- The pick rules of runs 16 to 19 (a key never follows a key, only a key
  follows any other event) hold by construction of the pick. No testbench
  assertion checks them; the manager unit suite and the CI set pass.
- The verdict times of run 13 were not measured, so the latency change is
  known only as unchanged in cycles from pick to apply.
- The full testbench set was not run on runs 15 to 19, only the CI set.
- The effect of the local reset copies on the full-device place and route was
  not measured; out of context the reset copies are not on the critical
  paths of runs 9 to 19.
