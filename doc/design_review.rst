==========================================
ribbonfish-dpi design review
==========================================

.. Generated sections are none; this document is written by hand.

1 Review of the plan
====================

The plan of the probe was reviewed before design work began. Concrete cases
were worked through it step by step, and its rates, buffer depths, clock
crossings, resources and pins were recomputed. Only faults that could be
shown with a failing case were kept. Each finding is listed below with its
case, severity, the fix or the reason for none, and the test or run that
covers it. Section numbers in parentheses refer to the specification.

===  =================================================================  ==============  =====================================================  =======================
No.  Case                                                               Severity        Fix, or reason for none                                Covered by
===  =================================================================  ==============  =====================================================  =======================
1    Direction-dependent hash. The server's FTP greeting on port 1      serious         The hash takes the lower (address, port) endpoint      testbench case
     classified the server-to-client tuple, while the client's frames                   first, so both directions share one entry (4.1).       bidirectional greetings
     on port 0 hashed to another bucket and stayed unknown.
2    Next frame escaping its policy. With back-to-back minimum frames   serious         The in-progress table holds each hash once, and a      testbench case
     of one flow under a drop policy, the second lookup reached the                     later key of the hash waits for the first key's        back-to-back frames of
     bank before the first frame's insert, missed, passed and was                       result (5.3).                                          one flow, Murphi
     classified again.                                                                                                                         message model
3    Inserts left out of the bank budget. With every frame a new        serious         A miss parks its bucket image, kept current by every   line-rate new-flow run,
     matching flow, inserts done as read-modify-writes needed 97% of                    write, and an insert only writes two words (6.2,       Murphi pipeline model
     a bank's raw cycles.                                                               6.3, 13.2).
4    Verdict past its deadline at full load. A frame with a VLAN tag    serious         Inserts take no reads, the sweep takes one read slot   testbench cases
     and IHL 15 behind six lookups, two insert reads and a sweep read                   in 256, and the deadline is 1.85 us (13.4). The worst  ``verdict_latency_
     got its verdict after about 2.17 us.                                               case misses by 33 ns with this fix alone, and          worst`` and inline
                                                                                        finding 20 closes it (13.4).                           ``forward_latency_
                                                                                                                                               worst``
5    Drop policy tripping the watchdog. A port carrying only dropped    serious         A frame retires when it is sent or dropped, and the    watchdog unit suite,
     traffic sent nothing for 1 ms, and the stall check released every                  stall checks count retirements (10.3, 10.4).           testbench case
     relay.                                                                                                                                    ``watchdog_drop_
                                                                                                                                               traffic``
6    Receive-side stop missed. A wedged receive MAC with RXC running    serious         Receive activity during a whole window without a       watchdog unit suite,
     left no frame waiting and every heartbeat running, so the relays                   retirement in its direction trips the watchdog         testbench case
     stayed energized.                                                                  (10.4).                                                ``watchdog_receive_
                                                                                                                                               stall``
7    One-sided FIFO reset. A cable pulled mid-frame reset the write     serious         A reset of either side resets the whole FIFO through   asynchronous FIFO unit
     pointer alone, the reader saw entries that did not exist, and                      a request and acknowledge, and every record carries    test, testbench domain
     keys and windows fell out of step.                                                 its sequence number (2.2, 3.2).                        reset cases
8    SRAM reset stranding lookups. An ``sram_clk`` reset at full load   serious         Requests carry the bank's epoch, and the lookups       testbench case SRAM
     lost the queued lookups, and every port waited for its next                        outstanding at a reset bank are answered               reset
     verdict.                                                                           unclassified (5.7).
9    Slot commit activating a neighbour. After slots 4 and 5 were       serious         One staging set, a configuration RAM of committed      comparator unit test,
     written and slot 4 was committed, the group rebuild put slot 5's                   slots only, and the applications switched in the       testbench case commit
     uncommitted pattern live.                                                          same held interval as the tables (7).
10   SRAM write-to-read turnaround. Contention was claimed between      not a fault as  Read data come two edges after their address, so       SRAM interface budget
     the last write data and the next read data at one edge.            first stated    the turn was left to the hand budget. Reversed by
                                                                                        later case 1.
11   FCS status too late. A corrupted 1,518-byte greeting inserted a    minor           The tail carries the FCS status, and a match inserts   testbench case bad FCS
     flow, because its window ends long before its FCS.                                 only on a good FCS (5.5).                              greeting
12   Duplicate flow-start records. Two inserts of one flow each         minor           The insert result says whether it created the entry,   flow manager unit test
     reported a new flow.                                                               and only then is a record sent (11).
13   Core reset during a commit. The group's tables were left half      minor           A flag without reset marks the lane being written,     comparator unit test
     rebuilt.                                                                           and that lane is rebuilt after a core reset (7).
14   Wrap guarantee tied to the tick. A tick shorter than a sweep       minor           The next tick waits until both banks have finished     testbench case short
     pass let ways reach age 256 and look fresh again.                                  their pass (5.6).                                      tick
15   Slot configuration block RAMs. The configuration RAM was missing   minor           Counted (13.8), now 4 after later case 6.              resource count
     from the block RAM count.
16   Underrun of frames without a lookup. A 1,518-byte non-IP frame     minor           No frame starts before 16 of its bytes are buffered    forwarding unit suite,
     started at once with the transmit clock 200 ppm fast.                              (10.1).                                                testbench case
                                                                                                                                               ``forward_drift``
===  =================================================================  ==============  =====================================================  =======================

2 Later changes
===============

Changes to the architecture made after the plan was fixed were reviewed in
the same way. They are listed below.

===  ================================================================  ========  =====================================================  ======================
No.  Case                                                              Severity  Fix                                                    Covered by
===  ================================================================  ========  =====================================================  ======================
1    SRAM turnaround. The SRAM drives a read from tCLZ after the edge  serious   One idle cycle after the last write, with writes       SRAM interface budget,
     that takes the last write data, while the FPGA still drives that            collected so that waiting reads go first (6.4). A new  Murphi pipeline model,
     data for half a cycle.                                                      flow costs 9 cycles, and the verdict budget was        testbench case
                                                                                 recomputed (13.2, 13.4).                               ``verdict_latency_
                                                                                                                                        worst``
2    Verdicts in port order. A key waiting for a flow in               serious   Verdicts carry port and sequence number and leave as   testbench case
     classification held back the later keys of its port, whose                  soon as known, a waiting key is held aside, and a no   back-to-back frames of
     verdicts then passed their deadlines.                                       match ends the entry at once (5.2, 5.5).               one flow, Murphi
                                                                                                                                        message model
3    Pointer skew bound. A bound of one destination period allows      serious   The bound is one period of the launching clock less    routed crossing skew
     10 ns on the ``rx_clk`` to ``core_clk`` crossing, more than the             1.0 ns, stated for every crossing (2.3).               check
     8 ns between two write pointer values, so two changes could be
     seen at once.
4    Resets and classifications. A receive reset left its port's       serious   A receive reset ends its port's classifications as     Murphi message model,
     classifications open, so their parked images and the keys                   unclassified and cancels their images, and a core      testbench domain reset
     waiting on them were never released. A core reset left both                 reset clears both pending tables (5.7, 12).            cases
     pending tables full of images that nothing would free.
5    Relays in the tap. Holding the relays released joins each         serious   The tap drives RELAY high. RELAY low is the fail-open  testbench case relay
     pair's cables past the PHYs, so no port of the tap reached its              and unpowered position (10.4, 11).                     levels
     PHY.
6    Commit cut by a core reset. A reset between the data words and    minor     Two areas a slot and an active-area bit flipped by     comparator unit test
     the control word of a commit left a slot with a new pattern and             one final write (7). 4 block RAMs instead of 2, and 5
     an old mask.                                                                at 70 slots (13.8).
===  ================================================================  ========  =====================================================  ======================

3 Review of the flow manager split
==================================

The first full place and route left ``core_clk`` at 76 MHz, set by the
central flow manager, so it was split into port sequencers and bank fronts
(5.1). The split was reviewed in the same way before its RTL was written.
The findings are listed below, numbered on from the plan's.

===  ================================================================  ========  =====================================================  ======================
No.  Case                                                              Severity  Fix                                                    Covered by
===  ================================================================  ========  =====================================================  ======================
17   An unmatched flow outran its own hand-over. With both directions  serious   On no match the entry and its parked image pass to     testbench case
     of a flow on ports 0 and 1 at minimum frames and no slot                    the first waiting key without a new lookup, so a       ``unmatched_pair_
     matching, each hand-over was a new lookup, a classification and             hand-over costs one classifier round trip (5.3). The   line_rate``, bank
     a cancel (about 440 ns), while keys arrived every 336 ns. The               reference model follows the rule.                      front unit suite,
     waiting keys filled in about 45 us and every port dropped at                                                                       model unit tests
     intake.
18   A refused key held back the end that would free its front. Bank   serious   Inserts, releases and port resets travel on an end     testbench case
     front 0's waiting keys were full, and sequencer 0 held a refused            path of their own that the front always accepts, and   ``bank_overload_
     key of flow F with the cancel of F's entry behind it on the same            a sequencer whose key waits keeps taking its results   recovers``, Murphi
     link. Nothing drained again.                                                (5.2, 5.4).                                            message model
19   A port reset left its waiting keys in a front. Port 1's key of F  serious   A port reset sends a reset message on the end path to  testbench case
     waited on port 0's entry when ``rx_clk[1]`` was reset. The entry            both fronts, which drop the port's waiting keys and    ``reset_rx_waiting_
     later passed to the dropped key, whose result reached a                     end its entries; keys and answers carry the port's     keys``, Murphi message
     sequencer that no longer held it, so F stayed in progress                   generation, and every end is checked against its       model, bank front unit
     for ever.                                                                   owner (5.7).                                           suite
20   The verdict budget did not close. Six ports started frames with   serious   A waiting lookup goes ahead of an unfinished sweep     testbench case
     82-byte headers together on bank 0 with a sweep read running and            read, which is repeated later, and of queued writes    ``verdict_latency_
     the write queue nearly full. With two more cycles for the split,            until the write queue is full, and the queue is deep   worst``
     the sixth verdict was ready at about 1,903 ns, past the 1.85 us             enough that six lookups never force a burst (6.4).
     deadline.                                                                   The budget is derived with every hop (13.4).
21   Answers to waiting keys came in bursts. Port 0's 1,522-byte       minor     A front answers at most one waiting key a cycle, and   testbench case
     first frame matched after 12.6 us, while 19 keys of port 1                  each sequencer takes one answer a cycle, so one        ``waiting_burst_
     waited. All were answered at once, and a single output of the               port's burst does not hold back the others (5.3).      fairness``, bank front
     front would have held the other ports' results back by up to                                                                       unit suite
     1.3 us.
===  ================================================================  ========  =====================================================  ======================

4 Coverage as built
===================

The tests and runs that now cover each entry are listed below. Testbench
cases are those of the top-level testbench, unit suites those of
``tests/unit``. A case that fails is named with its state, and a case
marked long set runs only in the testbench's long set, which CI does not run.

=======  ====================================================================
Entry    Covered by
=======  ====================================================================
1.1      testbench ``handshake_greeting`` (server greeting classifies the client direction)
1.2      testbench ``back_to_back``, Murphi message model, flow manager unit suite
1.3      Murphi bank pipeline model; testbench ``line_rate`` (minimum frames on six ports, three in four a new flow, no intake drop)
1.4      testbench ``verdict_time_long_header`` and ``verdict_latency_worst`` (verdict at the flow manager within the budget of 13.4); inline ``forward_latency_worst`` (frame-start latency at the pins on six directions)
1.5      watchdog unit suite (dropped traffic for six windows does not trip); testbench ``watchdog_drop_traffic`` (every frame dropped by policy for 4.5 ms, long set)
1.6      watchdog unit suite (receive stall trip, against its forwarder model); testbench ``watchdog_receive_stall`` (port 2's bytes cut from the forwarder while its frames arrive, long set)
1.7      asynchronous FIFO runs of the receive unit suite; testbench ``reset_rx_clock``, ``reset_rx_register``, ``reset_core``, ``reset_sram``, ``reset_tx``, ``reset_host`` and the ``first_cycle_*`` cases
1.8      testbench ``reset_sram``, bank engine unit suite
1.9      comparator unit suite, testbench ``commit_mid_traffic``
1.10     SRAM interface budget
1.11     testbench ``bad_fcs_greeting``
1.12     flow manager unit suite; flow-start events compared in every testbench case
1.13     comparator unit suite (a core reset at each of 360 points of a commit, and ``slots_kept_through_reset``)
1.14     testbench ``short_tick`` (several ticks) and ``short_tick_wraps`` (800 ticks, three wraps of ``now``, on a build with 128 buckets a bank)
1.15     comparator resource count (slot configuration RAM of 4 block RAMs at 64 slots, 5 at 70)
1.16     forwarding unit suite (``drift``, 1,518-byte frames without a lookup at 200 ppm either way, no underrun); testbench ``forward_drift`` (900 such frames a port with receive clocks 200 ppm fast and slow, long set)
2.1      bank engine unit suite; SRAM model contention check in every testbench case
2.2      testbench ``bulk_unmatched``, flow manager unit suite
2.3      crossing check unit suite; the check passes on the routed tap (largest pointer skew 0.533 ns against 7.0 ns)
2.4      Murphi message model, flow manager unit suite, testbench ``reset_core``
2.5      pin check of every tap testbench case (RELAY high)
2.6      comparator unit suite (old or new slot after a reset at any point)
3.17     testbench ``unmatched_pair_line_rate`` (hand-overs equal to keys held aside, no growth, no intake drop); bank front unit suite; reference model unit tests
3.18     testbench ``bank_overload_recovers``; Murphi message model (full table, end path always accepted, no deadlock)
3.19     testbench ``reset_rx_waiting_keys``; Murphi message model; bank front unit suite (port reset cases)
3.20     testbench ``verdict_latency_worst`` (82-byte headers, six ports, one bank, sweep running, write queue filled beforehand); bank engine unit suite (six lookups together)
3.21     testbench ``waiting_burst_fairness``; bank front unit suite (19 waiting keys of one port)
=======  ====================================================================

5 Open items
============

The worst case of finding 4, later case 1 and finding 20, frames with the
82-byte header starting together on six ports and hashing to one bank, now
closes in the budget with 7 ns to spare (specification, section 13.4),
because waiting lookups go ahead of sweep visits and queued writes and a
deleting lookup answers in 12 cycles. The testbench measures it at the flow
manager's verdict output against the 1,793 ns allowed there. The margin is
small, and the receive port's 260 ns allowance is a measured figure rather
than a design limit.

Findings 5, 6 and 16 are covered in simulation only, because the inline
unit has not been routed, and the forwarder's ``tx_clk`` misses its
out-of-context target.
