==========================================
ribbonfish-dpi flow-classifying probe
==========================================

.. Generated sections are none; this document is written by hand.

1 Design
========

The probe classifies the flows on six gigabit Ethernet ports by the first 32
bytes of their payload. One Verilog source builds two images for one
LFE5U-85F, speed grade 7, in the CABGA554 package. The top-level parameter
``VARIANT`` selects the image. The tap (``VARIANT = 0``) receives on all six
ports and exports flow records and samples of unmatched flows to the host. The
inline unit (``VARIANT = 1``) forwards three port pairs (0 and 1, 2 and 3, 4
and 5) cut-through in both directions and applies a per-application pass,
drop or remark policy.

Each frame passes through a receive MAC and parser on its own receive clock,
crosses into the core clock as three records, and is looked up in a flow
table held in two external synchronous SRAMs. A miss is classified by a
masked comparator array on its payload window, and a match inserts the flow.
The flow table and its aging follow RocketTC (Chinese Journal of Computers,
2013), sections 4.1 and 4.2, and the comparator array follows its sections
5.1 and 5.2.

The main parameters are listed below.

=========================  =========  ====================================
Parameter                  Value      Meaning
=========================  =========  ====================================
``VARIANT``                0 or 1     tap or inline unit
``SLOTS``                  64         comparator slots (70 after closure)
``PORTS``                  6          RGMII ports
``BANKS``                  2          SRAM banks
``BUCKET_BITS``            15         buckets per bank, log2
=========================  =========  ====================================

The ports, pins, bridge packets, registers and record formats are given in
the interface specification.

2 Clocks and resets
===================

2.1 Clocks
----------

The clock domains are listed below.

=================  ===========  ===================================  ==============================================
Clock              Frequency    Source                               Logic
=================  ===========  ===================================  ==============================================
``rx_clk[0..5]``   125 MHz      RXC of each PHY                      receive MAC, parser, hash, record write side
``tx_clk``         125 MHz      PLL B (VCO 500 MHz, divide by 4)     transmit MACs, forwarders
``core_clk``       100 MHz      PLL A (VCO 600 MHz, divide by 6)     flow manager, classifier, statistics, registers
``sram_clk``       75 MHz       PLL A (divide by 8)                  flow engines, SRAM controllers
``host_clk``       100 MHz      bridge CLK pin                       bridge interface
``wdog_clk``       2.42 MHz     OSCG (310 MHz divided by 128,        watchdog, reset sequencer
                                within 15%)
=================  ===========  ===================================  ==============================================

Both PLLs take the 25 MHz board oscillator. Every crossing between two of
these clocks is asynchronous, including ``core_clk`` to ``sram_clk``. The
SRAM read data may be captured on a phase-shifted output of PLL A, which is
related to ``sram_clk`` and timed with it.

2.2 Resets
----------

Each domain has its own reset, asserted asynchronously and released
synchronously to its clock. A domain is reset at power-up, while its PLL is
unlocked, by a write to the domain reset register, and for ``rx_clk[i]``
while RXC of port i is absent.

A reset on either side of a crossing resets the whole crossing FIFO. The
reset is carried to the other side through a synchronizer and released only
after that side acknowledges. Until then both sides show not ready, so no
port accepts a transfer while the logic behind it is in reset. A port is
ready in the first cycle after both sides have left reset and takes a
transfer in that cycle like in any other. The effect of each domain's reset
alone is given in section 12.

2.3 Clock crossings
-------------------

Every multi-bit value crosses in a FIFO with Gray-coded pointers, or as a
Gray-coded counter, with a two-flop synchronizer on each bit. The routed
skew between the bits of one pointer or counter, measured at the first
synchronizer flops, must be below one period of the clock that launches the
pointer, less a margin of 1.0 ns for setup and clock uncertainty. Successive
pointer values are then never seen out of order. A data word is read from
the FIFO storage no earlier than the fourth read-clock edge after its
pointer changes, and its routed delay from the write register to the read
register must be below two read-clock periods less the same margin (15.0 ns
into ``rx_clk`` or ``tx_clk``, 19.0 ns into ``core_clk`` or ``host_clk``,
25.7 ns into ``sram_clk``).

The crossings are listed below. A single-bit crossing has no skew bound.

=============  ==================  ========================================  =====================  ===============  ==========================
From           To                  Signals                                   Kind                   Synchronizer     Pointer skew bound
=============  ==================  ========================================  =====================  ===============  ==========================
``rx_clk[i]``  ``core_clk``        key, window and tail records of port i    FIFO, one a port       two flops a bit  write 7.0 ns, read 9.0 ns
``rx_clk[i]``  ``core_clk``        intake drop count of port i               Gray-coded counter     two flops a bit  7.0 ns
``core_clk``   ``sram_clk``        requests of bank b                        FIFO, one a bank       two flops a bit  write 9.0 ns, read 12.3 ns
``sram_clk``   ``core_clk``        responses of bank b                       FIFO, one a bank       two flops a bit  write 12.3 ns, read 9.0 ns
``host_clk``   ``core_clk``        commands                                  FIFO                   two flops a bit  write 9.0 ns, read 9.0 ns
``core_clk``   ``host_clk``        responses, and records (tap)              FIFO, two              two flops a bit  write 9.0 ns, read 9.0 ns
``core_clk``   ``tx_clk``          verdicts (inline)                         FIFO                   two flops a bit  write 9.0 ns, read 7.0 ns
``rx_clk[i]``  ``tx_clk``          frame bytes of direction i (inline)       FIFO, one a direction  two flops a bit  write 7.0 ns, read 7.0 ns
both sides     both sides          reset request and acknowledge of a FIFO   level handshake        two flops a bit  none
``rx_clk[i]``  ``wdog_clk``        receive activity, receive clock presence  toggle                 two flops        none
``core_clk``   ``wdog_clk``        heartbeat, arm and release commands       toggle                 two flops        none
``tx_clk``     ``wdog_clk``        heartbeat, retirement and head wait of    toggle and level       two flops        none
                                   each direction (inline)
``wdog_clk``   ``core_clk``        watchdog state and causes                 levels, held until     two flops        none
                                                                             re-arm
``sram_clk``   ``core_clk``        bank ready                                level                  two flops        none
PLL lock       ``wdog_clk``,       lock                                      level                  two flops        none
               ``core_clk``,
               ``host_clk``
``host_clk``   every other domain  domain reset pulses                       level, asserted        reset bridge     none
                                                                             asynchronously
each domain    ``host_clk``        in-reset flag of ``rx_clk[i]``,           level                  two flops        none
                                   ``tx_clk``, ``core_clk``, ``sram_clk``
``wdog_clk``   ``host_clk``        receive clock presence                    level                  two flops        none
``wdog_clk``   every domain        power-on, lock and clock-absent resets    level, asserted        reset bridge     none
                                                                             asynchronously
=============  ==================  ========================================  =====================  ===============  ==========================

3 Receive path
==============

3.1 Frames
----------

The MAC strips the preamble and start delimiter, checks the FCS and passes
every frame to the parser. It passes a byte only once four more bytes have
arrived, so the FCS never reaches the parser. The parser accepts Ethernet II
with at most one 802.1Q tag, IPv4 with options (skipped by IHL) and TCP
(skipped by data offset) or UDP. Other IPv4 protocols are looked up with both
ports zero. Non-IPv4 frames, non-first fragments, and frames whose headers
are malformed or cut short get a key marked no lookup. A frame whose key
fields (through the destination port, or through the IPv4 header for other
protocols) reach into its last four bytes is therefore cut short. A first
fragment is looked up.

3.2 Records
-----------

Every frame that the receive side accepts produces exactly three records in
this order: a key, a window and a tail. All three carry the port's 8-bit
frame sequence number, which counts frames from 0 after a receive reset and
wraps. The key leaves no earlier than four bytes after the destination port
has arrived (the end of the IPv4 header for other protocols), or at the end
of a frame whose headers are cut short. A key marked no lookup leaves as soon
as the header byte that decides it reaches the parser, so the inline
forwarder can start such a frame without waiting for its end. The window
leaves once 32 payload bytes have been received or the payload or frame has
ended. The tail leaves at the end of the frame.

A frame is accepted only when its port's crossing FIFO has room for all three
records when the frame starts. Otherwise the whole frame is dropped and the
port's drop counter is incremented.

The key record (178 bits) is laid out as follows.

=========  ==========  ==================================================
Bits       Field       Meaning
=========  ==========  ==================================================
177:170    seq         frame sequence number
169        lookup      1: look the frame up; 0: no lookup
168        reverse     1: the frame's source is the higher endpoint
167:136    lo_addr     lower endpoint address
135:120    lo_port     lower endpoint port
119:88     hi_addr     higher endpoint address
87:72      hi_port     higher endpoint port
71:64      proto       IPv4 protocol
63:0       hash        CRC-64/XZ of the canonical tuple (section 4)
=========  ==========  ==================================================

The lower endpoint is the one whose 48-bit value {address, port} is smaller.
When both are equal, the source is the lower endpoint and reverse is 0. A key
marked no lookup has all other fields zero.

The window record (286 bits) is laid out as follows.

=========  ================  ================================================
Bits       Field             Meaning
=========  ================  ================================================
285:278    seq               frame sequence number
277:262    payload_length    IPv4 total length less IPv4 and L4 headers, 0
                             when negative or no lookup
261:256    window_bytes      payload bytes present in the window, 0 to 32
255:0      window            payload byte i at bits 8i+7:8i, zero past
                             window_bytes
=========  ================  ================================================

window_bytes is the smallest of 32, payload_length and the payload bytes
received before the FCS. Ethernet padding is never part of the window.

The tail record (27 bits) is laid out as follows.

=========  ================  ================================================
Bits       Field             Meaning
=========  ================  ================================================
26:19      seq               frame sequence number
18         fcs_ok            the FCS was correct
17         rx_error          RX_ER was seen, or the frame was cut short
16         runt              fewer than 64 bytes
15:0       frame_length      bytes from destination address through FCS
=========  ================  ================================================

4 Hash and table format
=======================

4.1 Hash
--------

The hash is CRC-64/XZ (polynomial 0x42F0E1EBA9EA3693, reflected input and
output, initial value and final XOR all ones; the check value of the ASCII
string "123456789" is 0x995DC9BBDF1939FA). It is computed over 13 bytes in
this order: lo_addr (4), lo_port (2), hi_addr (4), hi_port (2), proto (1),
each field in network byte order. Both directions of a connection therefore
give the same hash.

The hash bits are used as follows.

=========  ==============================================
Bits       Use
=========  ==============================================
0          bank
15:1       bucket within the bank
31:16      not used
63:32      signature
=========  ==============================================

4.2 Entries and buckets
-----------------------

An entry is 48 bits: signature (32), application (8) and timestamp (8).
Application 0 marks an empty way, because applications run from 1 to 255.
A bucket of four ways is stored in six 36-bit SRAM words at address
{bucket, word}, word 0 to 5. Each word has four 9-bit lanes with their own
byte write, and bit 8 of a lane is the even parity of its byte (the XOR of
the nine bits is 0).

The bucket words are laid out as follows (lane 3 holds bits 35:27, lane 0
bits 8:0).

======  ==================  ==================  ==================  ==================
Word    Lane 3              Lane 2              Lane 1              Lane 0
======  ==================  ==================  ==================  ==================
0 to 3  signature 31:24     signature 23:16     signature 15:8      signature 7:0
        of way = word
4       timestamp of way 1  application way 1   timestamp of way 0  application way 0
5       timestamp of way 3  application way 3   timestamp of way 2  application way 2
======  ==================  ==================  ==================  ==================

A lane with a parity error makes its way read as empty and is counted. The
application and timestamp lanes of every way are checked, and the signature
lanes only of a way whose application is not 0, because the initialization
pass writes words 4 and 5 alone and words 0 to 3 can hold any value after
power-up.

5 Flow manager
==============

5.1 Units
---------

The flow manager is built from units that each see one port or one bank. A
hash lives in exactly one bank, so two bank fronts that each keep the hashes
in progress in their own bank give the verdicts, table contents and records of
one central table. The units are listed below.

======================  =====  ==============================================  =================================================
Unit                    Count  Sees                                            Holds
======================  =====  ==============================================  =================================================
port sequencer          6      its port's key, window and tail records, the    a ring of 16 frames in progress with their
                               answers of both bank fronts to its port, the    windows, its generation, and sends its port
                               comparator results of its port                  counters' steps each cycle
bank front              2      the keys and ends of its bank from all six      16 in-progress entries, 32 waiting keys, a
                               ports, its bank's responses                     64-deep end FIFO, its bank's epoch
request switch          1      lookup and end offers of six ports, steered by  round-robin pointers and output registers
                               hash bit 0
classifier switch       1      window offers of six ports, comparator results  a round robin into the comparator array and
                                                                               a registered result broadcast
verdict merge           1      verdict, statistics, flow-start and sample      round robins into the statistics, the verdict
                               offers of six ports, flow ends of two fronts    output and the export
tick control            1      the tick period and both banks' sweep ends      ``now`` and the sweep start
flow registers          1      the register bus, every unit's event pulses     θ, the tick period, counters and port counters
======================  =====  ==============================================  =================================================

Every link between two units is registered at the sender, and a unit's
ready is a function of its own registers only, so no combinational path
spans two units. Links into a switch or merge are offers. The sender holds
valid and data in registers until the receiver's taken register, which is
high for one cycle after the receiver captured the data, tells it that the
offer was taken. Each input of a switch therefore transfers at most once
every two cycles. All other links are valid and ready links. Comparator
results, ``now`` and θ are broadcast from registers and taken every cycle.

5.2 Keys and verdicts
---------------------

A port sequencer takes its records in order. Windows and tails are taken as
they arrive, because the three records of a frame share one crossing FIFO
(section 13.5) and a record left waiting would hold back the next frame's
key. A key is taken when its ring slot (seq bits 3:0) is free. A key marked
no lookup gets its verdict at once. Any other key is offered to the request
switch, which passes it to the bank front of hash bit 0. A sequencer has at
most one lookup offer outstanding. While the bank front refuses it, the
sequencer takes no further key but keeps taking windows, tails, answers and
results.

Every frame gets exactly one verdict, tagged with port and sequence number.
Verdicts are released as soon as they are known and are not in port order.
The verdict classes are listed below.

=====  ================  ===================================================
Class  Name              Released when
=====  ================  ===================================================
0      no_lookup         the key is marked no lookup, with application 0
1      hit               the lookup hit, or the entry that the key waited on
                         ended with a hit or an inserted match, with that
                         application
2      miss              the frame owns an entry whose bucket image is
                         parked and is being classified, with application 0
3      unclassified      the lookup missed and the frame cannot be
                         classified (bank initializing, bank or port reset,
                         pending table full), with application 0
=====  ================  ===================================================

Once a frame's verdict and tail are both known, its statistics update
(port, application, frame_length) is offered once. A frame leaves the ring
when its statistics update has been taken and no end, classification or
insert of it is outstanding.

5.3 Bank fronts
---------------

A bank front compares each key's bucket and signature with every entry in
progress in its bank. A key whose hash is in progress waits on that entry,
in arrival order. Any other key takes an entry from a free list held in LUT
RAM, and a lookup with the entry as tag goes to the bank. A full table is an
empty free list. The front takes a key only while both an entry and a
waiting slot are free, so only the sequencers whose next key goes to that
bank wait.

The answers of a bank front to a port go through one answer register for
that port. The answer kinds are listed below.

====  ============  ===================================================================
Kind  Name          Meaning at the sequencer
====  ============  ===================================================================
0     hit           verdict hit with the application
1     parked        verdict miss; the frame owns the entry named by the tag, and its image
                    is parked
2     unclassified  verdict unclassified; the frame owns no entry
3     inserted      the insert of the frame's entry has returned, with its created flag
4     reset done    the front has finished the port's reset message
====  ============  ===================================================================

When an entry ends with a hit or with an inserted match, every key waiting
on it is answered hit with that application. When the owner ends the entry
without an insert while its image is parked (no match, an empty window, or a
match whose tail is bad), the entry and its parked image pass to the first
waiting key, which becomes the owner and is answered parked with the same
tag. No lookup is sent and the image is not cancelled. This is what a new
lookup would return, because no key of that hash can change the bucket
meanwhile and every other write to it updates the image. With no key
waiting, the image is cancelled and the entry freed. Only an entry that ends
unclassified, with no image parked, sends its first waiting key to the bank
as a new lookup.

A bank front answers at most one waiting key a cycle, and a waiting-key walk
that finds its port's answer register full does not hold back answers to
other ports. Each sequencer takes at most one answer a cycle from the two
fronts.

5.4 Ends
--------

The owner of an entry ends it with an end message on a path of its own from
the sequencer through the request switch to the bank front. The front puts
every end into a FIFO of 64. Between two bank resets each entry has at most
one end outstanding and each port at most one reset message. A bank reset
frees the entries while their owners' ends may still be on their way, so each
reset can add one stale end an entry, and 64 ends cover two bank resets
within one drain (54). The path's ready is the FIFO's not-full flag, which
keeps even a third reset safe, and in operation it is always high. Ends can only free entries, so a front that refuses
keys never holds back the end that would free it. The end kinds are listed
below.

====  ==========  ====================================================================
Kind  Name        Sent when
====  ==========  ====================================================================
0     insert      the window matched and the tail has fcs_ok set and rx_error clear
1     release     no match, window_bytes 0, or a match whose tail is bad
2     port reset  the port was reset, with the port's new generation
====  ==========  ====================================================================

Every end names the port, generation and sequence number of the entry's
owner and is checked against the entry. An end that fails the check is
discarded and counted. An insert end is answered inserted exactly once,
with created 0 when it was discarded, so a sequencer never waits for ever,
unless its port was reset meanwhile (section 5.7).

5.5 Classification
------------------

A frame answered parked waits for its window. A window with window_bytes of
0 sends a release. Otherwise the window is offered to the classifier switch
with the tag {port, seq bits 4:0}. No match sends a release at once, without
waiting for the tail, and offers the window to the sampler. A match waits
for the tail. A tail with fcs_ok set and rx_error clear sends an insert with
the matched application, and the bank front answers every waiting key when
the insert result returns. Any other tail sends a release.

5.6 Ticks and aging
-------------------

The timestamp ``now`` is an 8-bit counter in the tick control. A tick
increments it when the tick period (register, default 1,000,000,000
``core_clk`` cycles, 10 s) has elapsed and both banks have finished the sweep
pass of the previous tick. Every tick then starts a sweep pass in both banks.
An entry's age is (now - timestamp) mod 256. It is live while its age is
below the limit θ (register, 1 to 255, default 6). Every lookup and insert
carries the ``now`` and θ of the cycle in which its bank front sent it.

Because every bucket is visited once between two ticks, a way is deleted
within one tick of reaching age θ. No way reaches age 256, so the modulo
compare never wraps and the table is never flushed.

5.7 Resets
----------

When port i's crossing goes down, its sequencer drops every frame of its
ring without verdicts, increments its 2-bit generation and sends a port
reset end to both bank fronts. Each front records the generation, drops the
port's waiting keys without answers and ends the port's entries. An entry
whose lookup is outstanding becomes an orphan: a parked result is then
cancelled and the entry ends unclassified, and a hit still answers the keys
waiting on it. A parked or matched entry is handed over or freed like a
release, so its image passes to the first waiting key without a cancel and
is cancelled only when no key waits. An entry whose insert is outstanding
stays until the insert result answers its waiting keys, and no inserted
answer is sent to the reset port. An entry whose hit walk is under way when
the last key it would answer is dropped is freed by the scan. The front then
answers reset done. The sequencer takes no key until both fronts have
answered reset done and every window it sent to the comparator array has
returned, so no answer or result of an old frame reaches a new frame of the
same sequence number. Keys and answers of an older generation are discarded
and counted. The ring restarts at the sequence number of the first key after
the port comes back, because the receive port keeps counting through a core
reset.

When bank b's link goes down, its front increments the bank's epoch, answers
the keys whose lookup is outstanding unclassified, ends every entry of the
bank unclassified and counts the bank's sweep pass as finished. Responses of
an older epoch are discarded before their tag is used, and images of an
older epoch are never cancelled. The owner of an entry whose window is in
the comparator array sends its end later, and that end fails the owner
check. While the bank is down its front sends no request and answers every
key unclassified at once. When its request FIFO is reset, the engine drops
every request it has taken and not answered, because the epoch restarts at 0
after a core reset and could not filter that answer.

After a core reset every unit is cleared, both banks clear their pending
tables, and each sequencer takes the base of its intake drop count only once
its crossing is up again, so drops from before the reset are not counted
twice.

5.8 Messages
------------

The messages between the units are listed below, fields from the most
significant bit. Port is 3 bits, the generation (gen) 2 bits, seq 8 bits and
the entry tag 5 bits.

=============================  ======  =================================================================
Message                        Bits    Fields
=============================  ======  =================================================================
lookup offer                   61      bank, gen, port, seq, bucket (15), signature (32)
end offer                      29      bank, kind (2), gen, port, seq, tag, app (8)
answer                         27      kind (3), gen, seq, tag, app (8), created
window offer                   264     tag {port, seq bits 4:0} (8), window (256)
verdict                        21      port, seq, class (2), app (8)
statistics update              27      port, app (8), bytes (16)
=============================  ======  =================================================================

The request switch strips the bank bit. Flow-start, sample and flow-end
records have the layouts of the export (section 11).

6 Bank engine
=============

6.1 Link
--------

Each bank has a request FIFO from ``core_clk`` to ``sram_clk`` and a
response FIFO back. Requests are served in order. A request is 85 bits,
listed below from the most significant field.

==========  =====  ==========================================================
Field       Bits   Meaning
==========  =====  ==========================================================
op          3      0 lookup, 1 insert, 2 cancel, 3 sweep start
epoch       2      the bank's epoch, echoed in responses
tag         5      in-progress entry, echoed
pending     4      pending table index (insert, cancel)
bucket      15     bucket (lookup)
signature   32     signature (lookup, insert)
app         8      application (insert)
now         8      current timestamp (lookup, insert, sweep start)
theta       8      age limit θ (lookup, insert, sweep start)
==========  =====  ==========================================================

A response is 87 bits, listed below from the most significant field.

==========  =====  ==========================================================
Field       Bits   Meaning
==========  =====  ==========================================================
kind        3      0 lookup result, 1 insert result, 2 flow end, 3 sweep done
epoch       2      from the request
tag         5      from the request
pending     4      pending index given to a parked miss
flags       8      see below
bucket      15     bucket of the entry (flow end) or request
signature   32     signature of the entry
app         8      application
timestamp   8      timestamp of the entry (flow end)
way         2      way written or deleted
==========  =====  ==========================================================

The flags are listed below.

=================  ==========================================================
Kind               Flags
=================  ==========================================================
lookup result      bit 0 hit, bit 1 parked, bit 2 pending table full,
                   bit 3 bank initializing, bit 4 expired way deleted,
                   bit 5 parity error seen
insert result      bit 0 created, bit 1 evicted, bit 5 parity error seen
flow end           bits 1:0 reason (0 sweep, 1 expiry on lookup or on insert
                   into an aged way, 2 eviction)
=================  ==========================================================

A lookup result precedes the flow end responses of the ways that the lookup
deleted. A flow end response for an expiry or an eviction on insert precedes
the insert result. Fields that a kind does not use are zero.

6.2 Lookup
----------

A lookup reads the six words of its bucket. A way hits when its application
is not 0, its signature matches and its age is below θ. A hit writes the
way's timestamp to ``now`` and returns class hit with its application. A
matching way at or past θ is deleted (its application lane written 0). When
several ways match, every aged one is deleted and the lowest live one hits;
with none live the lookup is a miss. A miss parks its bucket image in the
lowest free entry of the pending table of 16 and returns parked with its
index. When the table is
full the miss returns pending table full and nothing is parked.

6.3 Insert and cancel
---------------------

An insert reads nothing. The way is chosen from its parked image in this
order: the way that already holds the signature with a non-zero
application, else the first empty way, else the first way at or past θ,
else the way of largest age, lowest way first on a tie (an eviction). The
insert writes the way's signature word and its application and timestamp
lanes. It returns created unless the way already held the signature. Reusing
a way at or past θ sends a flow end with reason 1 for its old entry. A
cancel frees its parked image without writing. Every write to a bucket
updates every parked image of that bucket.

6.4 Write scheduling
--------------------

Writes wait in a write queue of 26 words, so that lookups go first. A lookup
waits from the cycle in which it heads the engine's request register until
its last read is issued. While a lookup waits, and while a forced sweep visit
(section 6.5) reads, queued writes are held back until the queue has no room
for two more words, that is until it holds 25. The full queue is then written
in one burst of 8, which is never interrupted. When no lookup waits and no
forced visit reads, queued writes are issued in order, and the reads of a
free sweep visit take only the slots that the queue leaves free.

A lookup that waits while a free visit reads takes the read port at once,
unless the visit is issuing its last read in that cycle. The visit is
abandoned: the words it has read are discarded, its operation leaves the
operation queue without executing, and its bucket is visited again next.
Nothing has to be undone, because a visit writes only after all six of its
words have arrived. A forced visit is never abandoned.

One idle cycle separates the last write from a following read, because a
pipelined no-bus-latency SRAM drives a read tCLZ after the edge that takes
the last write data, while the FPGA still drives that data. No idle cycle is
needed from a read to a write. Writes are also held in the cycle in which a
lookup is taken from the request register, so its first read follows in the
next cycle without an idle cycle. The SRAM interface budget gives the timing
of both turns with the assumed datasheet figures.

The read data of a lookup is merged with every write to its bucket that is
queued or was issued within the SRAM's write pipeline depth, applied in
issue order, before it is compared. The engine never relies on the SRAM's
own read-after-write behaviour.

The queue depth is derived from the case of section 13.4. When six lookups
arrive together, the queue can already hold the writes of one insert for
each of the six ports (12 words) and the deletes of one sweep visit (2 words).
Each of the five lookups ahead of the sixth commits at most two words (a
timestamp and a delete, or deletes in both age words) before the sixth has
issued its last read, which adds 10 words. The 24 words leave room for one
more group of two, so the queue is never full while the six are served and
no burst is forced ahead of any of them.

6.5 Sweep and initialization
----------------------------

A sweep pass visits every bucket of the bank once, in bucket order, and
deletes the ways at or past θ with a flow end response each. A visit is free
when it starts while the request register is empty. It is forced when 255
lookups have been taken since a visit last finished its reads or a forced
visit last started, and it then starts at the end of the current read,
ahead of any waiting lookup. The read slots of a free visit come after
queued writes, and a lookup takes the read port from it (section 6.4). A
forced visit holds writes back like a lookup and is never abandoned. The
pass ends with a sweep done response.

After an SRAM-domain reset the engine writes words 4 and 5 of every bucket
with empty ways and good parity (65,536 writes, 0.87 ms) before it serves
requests. Lookups that arrive meanwhile return bank initializing.

An insert whose pending entry holds no parked image writes nothing and
returns flag bit 2. A cancel of such an entry does nothing, and operation
codes 4 to 7 are taken from the queue without effect. A sweep start that
arrives during a pass restarts the pass. When either FIFO of the link goes
down, the engine clears its pending table, its queued operations and its
returning reads one cycle later, and keeps its write queue, so no write that
was already queued is lost.

7 Comparator array
==================

Each of the ``SLOTS`` slots has a 256-bit pattern, a 256-bit mask (1 compares
the bit), an 8-bit application and an enable. Bit layout matches the window:
byte i at bits 8i+7:8i. A window matches a slot when ((window XOR pattern)
AND mask) is zero and the slot is enabled with a non-zero application. The
lowest matching slot wins. One window can enter every cycle, and results
leave in window order.

The host writes one slot's pattern, mask and control into staging registers
and then commits them to a slot number. The slot configuration RAM holds two
areas for every slot, and an active-area bit selects one of them. A commit
copies the staging registers into the inactive area and then flips the
active-area bit with one final write. The active-area bits are not cleared
by a core reset, so a reset at any point of a commit leaves either the old or
the new slot, never a mix. A commit to a slot number at or above ``SLOTS`` is
ignored. After configuration every slot is disabled.

The match tables are 64 block RAMs of 256 words by 36 bits, two for each
window byte. The word at address v of the RAM for byte i and half h has bit
9k + b set when slot 36h + 9k + b is live and byte v matches byte i of its
pattern under its mask, so the tables serve up to 72 slots. Each window byte
addresses its two RAMs directly, the 32 bits of a slot are ANDed after the
RAM's output register, and a result leaves seven cycles after its window. The nine
slots 9k to 9k + 8 form a lane, which is one 9-bit byte lane of the RAM word.

After the switch the loader reads the nine slots of the committed slot's
lane, holds the array input while the pipeline drains, writes the lane's 256
words in the 32 RAMs of its half and switches the lane's applications and
enables in the same held interval. A window is therefore compared with either
the old or the new contents of a slot. The input is held for at most 280
``core_clk`` cycles per commit. The match tables and applications keep their contents through a
core reset. A flag without reset marks the lane from its switch until its
tables are written, and after a core reset the loader rebuilds only that
lane. The input is then ready within 460 cycles of the reset, and within 16
cycles when no commit was interrupted. After configuration the RAMs and the
active-area bits are zero, so every slot is disabled without a rebuild.
Flows already in the table keep their applications.

8 Statistics and counters
=========================

Every frame with a verdict and a tail adds 1 to the packet counter and
frame_length to the byte counter of its (port, application). Counters are
48 bits and wrap. Frames without a lookup and unclassified frames count under
application 0, as does the first frame of a flow, whose verdict is a miss.
After a core reset the statistics RAM is cleared before updates are taken.

9 Host bridge and registers
===========================

The host reaches the registers and the tap's records through a 32-bit
synchronous FIFO bridge on ``host_clk``. A command is a read or a write of
one 32-bit register, and every command gets one response, in command order.
Records of the tap are sent between responses, never inside one. The bridge
is the only master of the register bus, which runs on ``core_clk``, and a
register may hold a request as long as it needs. The domain reset register
is handled in the ``host_clk`` domain, so it works while the core is held in
reset.

Unmapped addresses read 0 and ignore writes. Registers of the variant that
is not built also read 0. The signalling, packet formats and register map
are given in the interface specification.

10 Inline forwarding and fail-open
==================================

10.1 Forwarding
---------------

Direction i carries the frames received on port i to port i XOR 1. Each
direction has a cut-through buffer of 8,192 bytes written on ``rx_clk[i]``
and read on ``tx_clk``, which keeps every byte with its RX_ER flag, and a
queue of 16 frame descriptors. The transmitter regenerates
the preamble and start delimiter and sends the frame from the destination
address through the FCS. A byte received with RX_ER is sent with TX_ER. The
transmitter sends whether or not its PHY has link.

A frame starts when its verdict has arrived, at least 16 of its bytes are
buffered, and the previous frame and its gap have been sent. A frame whose
verdict has not arrived 1.85 us after its first preamble byte at the receive
pins (its deadline) is passed unchanged and counted as late, and a verdict
that arrives afterwards is discarded. A frame reaches the buffer at most 5
``rx_clk`` cycles after its bytes reach the pins, and its preamble leaves the
transmit pins at most 8 ``tx_clk`` cycles after it starts. The frame-start
latency from the receive pins to the transmit pins is therefore at most
1.85 us plus 64 ns, 1.914 us, within the 2 us limit (section 10.3 bounds the
wait for the transmitter).

The 16-byte threshold matters for frames without a lookup, whose verdicts
come early. It covers the 4-cycle pointer crossing plus the 0.3 bytes that a
transmit clock 200 ppm fast gains over a 1,522-byte frame. If a buffer still
runs empty inside a frame, the frame is ended with TX_ER and counted as an
underrun.

10.2 Policy
-----------

The policy table holds an action and a 6-bit DSCP for every application. A
verdict of class hit applies its application's entry. A frame with any
other verdict class, and a late frame, passes unchanged. The actions are
listed below.

======  ========  ===============================================================
Action  Name      Effect on the frame
======  ========  ===============================================================
0       pass      sent unchanged, including its received FCS
1       drop      never started, and its bytes are discarded as they arrive
2       remark    sent with a new DSCP, header checksum and FCS (below)
3       pass      as action 0
======  ========  ===============================================================

A remark replaces bits 7:2 of the IPv4 TOS byte with the entry's DSCP and
keeps the ECN bits. The header checksum is updated incrementally as
HC' = ~(~HC + ~m + m') (RFC 1624, equation 3), where m and m' are the old and
new 16-bit header words holding version, IHL and TOS. A new FCS is computed
over the frame as sent. It is sent inverted when the received FCS was bad,
so a corrupted frame stays corrupted.

A key of a flow whose first frame is still being classified waits for that
frame's result (section 5.3), so the policy applies from the flow's next
frame on whenever that result arrives within the next frame's deadline. A
frame of the flow that starts on the other port of its pair while a long
first frame is still being received can reach its deadline first, and then
passes as late.

10.3 Buffer level and overflow
------------------------------

A frame is written into its direction's buffer only when, at its start, at
least 2,048 bytes and one frame descriptor are free. Otherwise the whole
frame is dropped and counted as an overflow.

When a gap begins while the buffer holds more than 200 bytes (the high-water
mark), the gap is shortened from 12 to 8 bytes. This recovers 4 bytes a
frame, against the 0.31 bytes that a transmit clock 200 ppm slower than the
link partner's loses over a 1,542-byte frame on the wire, so the backlog
never grows past the mark and a gap. A frame that waits for the transmitter
then starts with at most 212 of its bytes buffered, and its preamble leaves
1.864 us after its first preamble byte arrived, earlier than that of a frame
held to its deadline (218 bytes buffered, 1.914 us).

A frame retires from its buffer when its last byte has been read for the
transmitter, or when it is dropped by policy, on overflow or by a reset. It
is counted as sent once both halves of its last byte have left the transmit
pins, 8 ``tx_clk`` cycles after that byte is read, so a frame cut short by
a transmit reset is not counted.

10.4 Watchdog
-------------

The watchdog runs on ``wdog_clk`` and drives RELAY[2:0] together. RELAY[k]
high energizes relay k and connects ports 2k and 2k+1 to their PHYs. RELAY[k]
low releases relay k and joins the pair's cables past the PHYs. The released
position is also the unpowered one, and the board is assumed to hold RELAY
low until the FPGA drives it.

After configuration the watchdog is disarmed and the relays are released. A
host write arms it, and the relays are energized at the next window boundary
if no trip condition holds. The watchdog checks its conditions at window
boundaries 2,420 ``wdog_clk`` cycles apart (1.00 ms nominal, 1.18 ms with the
oscillator 15% slow, 0.87 ms with it 15% fast). On a trip it releases all
three relays, latches the cause and stays tripped until the host arms it
again. The trip conditions are listed below with their detection times,
taken with the oscillator 15% slow.

=========================================================================  =================
Condition                                                                  Detection
=========================================================================  =================
no ``core_clk`` heartbeat toggle seen for a whole window                   at most 2.35 ms
no ``tx_clk`` heartbeat toggle seen for a whole window                     at most 2.35 ms
the same frame at the head of a direction's buffer at two successive       at most 2.35 ms
boundaries, without retiring in between
receive activity on port i (RX_CTL high) during a whole window in which    at most 2.35 ms
direction i retires no frame
PLL A or PLL B loses lock                                                  at most 1.5 us
host release command                                                       at most 1.5 us
=========================================================================  =================

A stop is detected at the latest two windows plus three synchronizer cycles
after it begins (2 x 1.176 ms + 1.5 us). The longest legitimate wait at the
head of a buffer is the deadline plus the transmission of a 1,522-byte frame,
14 us, far below the shortest window. A port whose frames are all dropped by
policy keeps retiring them and does not trip the watchdog.

11 Tap export
=============

The tap drives RELAY[2:0] high from the end of configuration, so every port
reaches its PHY, and keeps its transmitters idle with TX_CTL low, TXD zero
and TXC running.

The tap sends three kinds of record. A flow-start record is sent for every
insert result with created set, never for an insert that found its
signature already present. A flow-end record is sent for every flow end
response, whether its reason is the sweep, expiry on lookup or eviction. A
sample is taken of unmatched windows (no match in the comparator array).

The sampler counts the unmatched windows of all ports and chooses every Nth
(sample period register, 0 stops sampling). A token bucket limits the rate.
A token is added every token interval (register, ``core_clk`` cycles) up to
the token depth (register), and a chosen window is sent only if it takes a
token. A chosen window that finds no token is counted and not sent.

Records wait in an export FIFO of 16 block RAMs (8,192 words of 32 bits) on
``core_clk`` and cross to ``host_clk`` through the bridge's record FIFO. A
record is written into the export FIFO whole or not at all. A record that
does not fit is dropped and counted by kind. A flow start or unmatched window
that falls due while its port sequencer is still sending a record, or
together with another of that sequencer's records, is dropped before the
sampler and counted as a tap event drop. Records leave through the bridge
only between register responses.

12 Domain resets
================

A reset of one clock domain alone has the effects listed below. In every
case the crossings of that domain go down on both sides, and no port accepts
a transfer while the logic behind it is in reset (section 2.2). The table
gives what follows from that.

================  ===================================  ===================================================================
Domain            Reset by                             Effect
================  ===================================  ===================================================================
``rx_clk[i]``     power-up, no RXC on port i for       Port i's MAC and parser restart, and its sequence numbers restart
                  53 us, domain reset bit i            at 0. The frame being received and every record not yet taken are
                                                       lost. The flow manager ends port i's outstanding classifications
                                                       as unclassified, cancels their parked images and releases no
                                                       verdict for them (section 5.7). Inline: direction i's buffer is
                                                       emptied, a frame of direction i being sent is ended with TX_ER,
                                                       and its frames retire. Port counters are kept.
``tx_clk``        power-up, PLL B unlocked,            Transmit pins go idle, so a frame being sent is cut short with a
                  domain reset bit 6                   bad FCS and not counted as sent. Inline: every direction buffer
                                                       and the verdict FIFO are emptied, frames arriving meanwhile are
                                                       dropped as overflows, and their verdicts are discarded. Tap: no
                                                       other effect.
``core_clk``      power-up, PLL A unlocked,            The flow manager, comparator loader, statistics and registers
                  domain reset bit 7                   restart, and registers return to their defaults. Every record,
                                                       request, response, command, bridge response and record FIFO, and
                                                       the verdict FIFO, is emptied. Frames in progress get no verdict,
                                                       and inline they pass as late. Both banks clear their pending
                                                       tables, finish the writes already queued and keep the flow table.
                                                       ``now`` restarts at 0 and the entries keep their timestamps, so
                                                       their ages are taken against the new ``now``. Commands not yet
                                                       answered get no response, and a record being sent is completed
                                                       with words of all ones. The array's match tables keep the
                                                       committed slots, a lane whose commit the reset interrupted is
                                                       rebuilt from the configuration RAM (section 7), and the
                                                       statistics RAM is cleared before updates are taken.
``sram_clk``      power-up, PLL A unlocked,            Both engines lose their pending tables and write queues. The
                  domain reset bit 8                   flow manager answers the keys outstanding at each bank as
                                                       unclassified and moves to a new epoch (section 5.7). The engines
                                                       then write every bucket empty (0.87 ms), so every flow is lost,
                                                       and lookups meanwhile return bank initializing.
``host_clk``      power-up, domain reset bit 9         The bridge restarts, the command, response and record FIFOs are
                                                       emptied, and records are dropped and counted while the FIFO is
                                                       down. A reset through bit 9 keeps the words already read from the
                                                       host and the parser state, so the commands after the write are
                                                       answered after the reset (interface specification, section 2.1).
``wdog_clk``      configuration only                   Every other domain is reset as at power-up. Inline: the watchdog
                                                       is disarmed and the relays are released.
================  ===================================  ===================================================================

13 Budgets
==========

13.1 Rates
----------

The rates at line rate are derived below from a minimum frame of 64 bytes
with 8 bytes of preamble and 12 of gap, 84 bytes or 672 ns on the wire.

===================================  =============  ======================================
Quantity                             Value          Derivation
===================================  =============  ======================================
minimum frames, one port             1.488 Mpps     1 / 672 ns
minimum frames, six ports            8.93 Mpps      6 x 1.488 Mpps
lookups offered to one bank          4.46 M/s       half of 8.93 M/s, hash bit 0
===================================  =============  ======================================

13.2 Bank cycles and capacity
-----------------------------

The ``sram_clk`` cycles that each bank operation costs are listed below. An
idle cycle is counted with every write that is followed by a read, which is
the worst case for a write issued alone.

=======================================  =====  ======  ====  ======
Operation                                Reads  Writes  Idle  Cycles
=======================================  =====  ======  ====  ======
lookup, miss without a match             6      0       0     6
lookup, hit (timestamp write)            6      1       1     8
new flow (lookup, then insert)           6      2       1     9
sweep read, with deletes                 6      2       1     9
write burst                              0      8       1     9
=======================================  =====  ======  ====  ======

A bank that serves only new flows completes one every 9 cycles, 8.33 M/s, or
5.83 M/s at 70% efficiency. The 4.46 M/s offered at line rate is 76% of that
figure and uses 54% of the bank's cycles, sweep reads included. Hits alone
cost at most 8 cycles, 9.38 M/s or 6.56 M/s at 70%. When writes are collected
into bursts, a hit costs 7.13 cycles on average and a new flow 8.25. A
stream in which every frame of all six ports opens a flow in the same bank
would need 80.4 M cycles a second of the 75 M. It cannot be sustained, and
its queues grow until key intake stops and frames are dropped at intake.

13.3 Sweep pass
---------------

The time for one sweep pass of 32,768 buckets is derived below.

=============================================  ===================  ============
Condition                                      Cycles per bucket    Pass
=============================================  ===================  ============
idle bank, nothing expires                     6                    2.62 ms
idle bank, every bucket deletes                9                    3.93 ms
line rate, uniform hash (46% of cycles free)   6 to 9               5.6 to 8.5 ms
saturated bank, one read slot in 256           256 x 9              1.01 s
=============================================  ===================  ============

The line-rate row assumes that free visits use the free cycles. A lookup
that arrives during a free visit abandons it and the reads already made are
lost, so at line rate the pass takes longer than that row states. The forced
visit bounds it as in the saturated row. Every case is far below the default
tick of 10 s. A shorter tick waits for the pass (section 5.6).

13.4 Verdict time
-----------------

The key is ready no earlier than four bytes after the destination port has
been received (section 3.2), and the receive port's allowance below includes
those bytes. Two headers bound this time. The shortest is Ethernet II and
IPv4 without options, 38 bytes from the destination address through the
destination port. The longest carries an 802.1Q tag and 40 bytes of IPv4
options, 82 bytes. Counting the 8 bytes of preamble and start delimiter,
their destination ports end 368 ns and 720 ns after the start of frame.

The worst case arises when frames on all six ports start together, all hash
to one bank, a sweep read is running and the write queue is nearly full.
The six keys leave their sequencers in the same cycle and pass the request
switch one a cycle, so the sixth waits 5 ``core_clk`` cycles there. The
first lookup reaches the engine 93 ns after the keys are valid, long before
the fifth has finished, so the switch wait is hidden behind the bank queue.
At the engine a waiting lookup takes the read port from a free sweep visit
and goes ahead of the queued writes (section 6.4), and the write queue holds
every write of the case, so no burst comes between the lookups. A forced
visit, once in 256 lookups, is never abandoned. The sixth lookup therefore
waits behind at most one forced visit (6 cycles) and the other five lookups
(30 cycles), 36 ``sram_clk`` cycles. A lookup returns its result 12 cycles
after issue, also when it deletes an expired way, because its flow end
responses follow the result. Its verdict time is built up below. Each
allowance is a limit for its unit.

=============================================================  ===============================  ========  ========
Stage                                                          Allowance                        38 bytes  82 bytes
=============================================================  ===============================  ========  ========
start of frame to the end of the destination port at the pins  (8 + header) bytes               368 ns    720 ns
receive port, to the key valid at the port sequencer           260 ns                           260 ns    260 ns
key to request: sequencer 1, request switch 1, bank front 2    4 ``core_clk``                   40 ns     40 ns
request crossing                                               4 ``sram_clk``                   53.3 ns   53.3 ns
bank queue of the sixth lookup                                 36 ``sram_clk``                  480 ns    480 ns
lookup, issue to response written                              12 ``sram_clk``                  160 ns    160 ns
response crossing                                              4 ``core_clk``                   40 ns     40 ns
response to verdict: bank front 1, sequencer 1, merge 1        3 ``core_clk``                   30 ns     30 ns
answer register turn                                           1 ``core_clk``                   10 ns     10 ns
verdict to the forwarder and its decision                      1 ``core_clk`` and 5 ``tx_clk``  50 ns     50 ns
verdict time                                                                                    1,491 ns  1,843 ns
margin to the 1.85 us deadline                                                                  359 ns    7 ns
=============================================================  ===============================  ========  ========

The verdicts of the six lookups leave the bank 80 ns apart, so they never
meet in the verdict merge. A verdict that does meet others waits at most 5
cycles there, 50 ns, which the 38-byte case absorbs. The 82-byte case closes
only because the six frames of one bank are served in turn, and its margin
is 7 ns. The allowance at the flow manager's verdict output is therefore
1,441 ns for the 38-byte header and 1,793 ns for the 82-byte header, and the
latency cases of the testbench measure against them. Without the forced
visit the sixth lookup issues 80 ns earlier.

13.5 Queues and tables
----------------------

The depth of every queue and table is derived below for frames of up to
1,522 bytes. A longer frame only lengthens the life of its own entries.

===============================  ====================  ===================================================================
Queue or table                   Depth                 Reason
===============================  ====================  ===================================================================
record FIFO, each port           512 words, 36 frames  14 words a frame, 24 us of minimum frames, above the array's input
                                                       hold of a commit (2.8 us) and its lane rebuild after a core reset (4.6 us)
request FIFO, each bank          512 requests          a bank has at most 49 requests outstanding (32 lookups, 16 inserts
                                                       or cancels, one sweep start), so it never fills
response FIFO, each bank         512 responses         the bank front takes every response, and the sweep waits while
                                                       the FIFO is full
write queue, each bank           26 words              12 words of six queued inserts, 2 of a sweep visit and 10 of five
                                                       lookups, plus one group of two (section 6.4)
pending table, each bank         16 images             an image lives at most 0.81 us once its window and tail are in, so
                                                       a port has at most 2 and six ports on one bank 12
in-progress entries, each front  16 entries            an entry of a minimum frame lives at most 1.73 us, so 16 entries
                                                       serve 9.25 M keys/s, more than six ports at line rate send to
                                                       one bank (8.93 M/s); beyond that the bank's keys wait at the
                                                       request switch
waiting keys, each front         32 keys               a 1,522-byte first frame keeps its entry 12.6 us, during which
                                                       the other port of its pair delivers 19 minimum frames
end FIFO, each front             64 ends               one end an entry and one reset message a port (22), plus 16 stale
                                                       ends for each bank reset within one drain (section 5.4)
frame ring, each port sequencer  16 frames             3 frames owning entries at line rate, and waiting keys; the 19
                                                       keys of the long first frame's case beyond 16 wait in the
                                                       record FIFO
command FIFO, bridge             512 commands          the bridge reads from the host only while there is room
response FIFO, bridge            512 responses         a command is executed only when its response fits
record FIFO, bridge              512 words             carries records from the export FIFO to ``host_clk``
export FIFO, tap                 8,192 words           16 block RAMs, 131 us of flow-start records at 8.93 M/s with the
                                                       host stalled
buffer, each direction (inline)  8,192 bytes,          normal level at most 218 bytes and 4 frames (section 10.3)
                                 16 frames
verdict FIFO (inline)            16 verdicts           written at most once a ``core_clk`` cycle and read every
                                                       ``tx_clk`` cycle, so it never fills
===============================  ====================  ===================================================================

13.6 Watchdog detection
-----------------------

The fail-open time is derived below with the oscillator 15% slow.

==========================================  ======================================
Quantity                                    Value
==========================================  ======================================
``wdog_clk``, nominal and 15% slow           2.42 MHz, 2.06 MHz
window of 2,420 cycles, 15% slow             1.176 ms
detection, two windows and 3 cycles          2.35 ms
relay release (board figure, assumed)        5 ms at most
stop to relays released                      7.35 ms
margin to the 10 ms limit                    2.65 ms
==========================================  ======================================

13.7 Pins
---------

The pins of each interface are counted below. Both variants use the same
pinout. The tap drives the transmit pins idle and RELAY high.

====================================  =====  ==========  =====  ======  ===============
Interface                             Count  Pins each   Total  VCCIO   Banks
====================================  =====  ==========  =====  ======  ===============
RGMII PHY                             6      12          72     2.5 V   7 (0, 1), 3 (2 to 5)
PHY management and reset              1      3           3      2.5 V   7
board clock CLK25                     1      1           1      2.5 V   7
bypass relays                         1      3           3      2.5 V   7
SRAM                                  2      61          122    3.3 V   6 and 4 (A), 2 and 1 (B)
host bridge                           1      44          44     3.3 V   0, 1 and 4
total                                                    245
====================================  =====  ==========  =====  ======  ===============

The package has 259 I/O pins, of which bank 8 holds 13 used for
configuration, so 246 are available and one is spare.

13.8 Block RAMs
---------------

The block RAMs (DP16KD, 18 kbit) of each unit are counted below. The count
for a unit without a derivation is its allocation until synthesis reports
it.

======================================  =====  ==========  =====  ======  ===========================================
Unit                                    Count  Each        Tap    Inline  Derivation
======================================  =====  ==========  =====  ======  ===========================================
RGMII MAC, record FIFO, counters        6      6           36     36      record FIFO 1 (512 x 36 bits), allocation
parser, hash, window                    6      4           24     24      allocation
flow engine                             2      6           12     12      request and response FIFOs, 3 each
                                                                          (512 x 108 bits)
SRAM controller                         2      2           4      4       allocation
bank front                              2      1           2      2       end FIFO (64 x 28 bits)
comparator array                        1      64          64     64      match tables, 32 bytes x 2 halves
                                                                          (256 x 36 bits)
slot configuration RAM                  1      4           4      4       64 slots x 2 areas x 16 words x 36 bits
statistics                              1      11          11     11      1,536 counter pairs of 96 bits in 11 lanes
                                                                          (2,048 x 9 bits)
flow registers                          1      2           2      2       upper bits of 27 event counters (32 x 24)
                                                                          and 42 port counters (64 x 26)
host bridge, register bus               1      8           8      8       command and response FIFOs 2 each
                                                                          (512 x 49 bits), record FIFO 1
                                                                          (512 x 33 bits), allocation
tap export                              1      24          24     0       record FIFO 16, sampler and export 8
inline forwarding                       1      26          0      26      6 buffers of 4 (8,192 x 9 bits), policy
                                                                          host copy 1, counts 1
total of 208                                               191    193
======================================  =====  ==========  =====  ======  ===========================================

At 70 slots the slot configuration RAM needs 2,240 words and therefore 5
block RAMs, so both variants use one more. The match tables serve up to 72
slots.

The port sequencers also keep their windows and keys in block RAM (78 in the
tap, 48 in the inline unit), and the counts after synthesis, 200 for the tap
and 180 for the inline unit, are given in section 13.9.

13.9 Resources after synthesis
------------------------------

The cells of each unit after synthesis are listed below beside the
estimates of the requirements' unit table, for the tap and then for the
inline unit. Each unit was synthesized with its hierarchy kept
(``make unit-table``, commit cf494e8), so the totals are somewhat above those
of the flattened build. The flow manager's units have no row in the
requirements' table.

=============================================  =====  ======  =====  ======  =======  ======  ========  =========
Unit                                           Count  LUT4    CCU2C  FF      DPR16X4  DP16KD  LUT est.  BRAM est.
=============================================  =====  ======  =====  ======  =======  ======  ========  =========
receive port: MAC, parser, hash, record FIFO   6      14,970  846    16,038  0        6       19,200    60
bank: flow engine, SRAM controller, FIFOs      2      11,651  256    7,802   284      12      8,000     16
comparator array and arbiter                   1      4,675   55     7,272   8        68      11,500    0
statistics                                     1      564     58     841     0        11      1,500     9
host bridge, register bus, identity registers  1      900     107    912     16       5       2,500     8
port sequencers                                6      10,537  444    7,554   282      78      none      none
bank fronts                                    2      4,732   110    4,146   222      2       none      none
request switch                                 1      1,160   0      213     0        0       none      none
classifier switch                              1      1,628   0      295     0        0       none      none
verdict merge                                  1      724     0      217     0        0       none      none
flow registers and tick control                1      991     417    1,687   0        2       none      none
tap export and sampler                         1      566     207    653     9        16      2,500     24
bypass watchdog and MDIO                       1      188     6      172     0        0       none      none
clocks, resets, idle transmitters              1      137     60     227     0        0       none      none
whole design, kept hierarchy                          53,429  2,566  48,029  821      200
=============================================  =====  ======  =====  ======  =======  ======  ========  =========

=============================================  =====  ======  =====  ======  =======  ======  ========  =========
Unit                                           Count  LUT4    CCU2C  FF      DPR16X4  DP16KD  LUT est.  BRAM est.
=============================================  =====  ======  =====  ======  =======  ======  ========  =========
receive port: MAC, parser, hash, record FIFO   6      14,964  846    16,038  0        6       19,200    60
bank: flow engine, SRAM controller, FIFOs      2      11,654  256    7,802   284      12      8,000     16
comparator array and arbiter                   1      4,675   55     7,272   8        68      11,500    0
statistics                                     1      564     58     841     0        11      1,500     9
host bridge, register bus, identity registers  1      928     113    912     16       5       2,500     8
port sequencers                                6      8,244   438    5,646   222      48      none      none
bank fronts                                    2      4,758   110    4,146   222      2       none      none
request switch                                 1      1,160   0      213     0        0       none      none
classifier switch                              1      1,628   0      295     0        0       none      none
verdict merge                                  1      724     0      217     0        0       none      none
flow registers and tick control                1      991     417    1,687   0        2       none      none
inline forwarding and policy                   1      7,284   1,013  7,630   121      26      4,000     24
bypass watchdog and MDIO                       1      442     56     579     0        0       none      none
clocks, resets, idle transmitters              1      137     60     227     0        0       none      none
whole design, kept hierarchy                          58,159  3,422  53,505  873      180
=============================================  =====  ======  =====  ======  =======  ======  ========  =========

After packing (commit cf494e8), the tap takes 63,830 of the 83,640
TRELLIS_COMB sites (76 %) and 200 block RAMs, and the inline unit 71,622
(86 %) and 180.

14 Floorplan
============

14.1 Block RAM sites
--------------------

The device has 208 block RAMs in four rows, at Y 22, 46, 70 and 82, with 52
sites to a row numbered 0 to 51 from left to right. Every block RAM is bound
to its site before placement (``constraints/block_ram_floorplan.csv``, applied
by ``flow/floorplan.py``), and placement fails when a block RAM has no site
or two share one. A unit's block RAMs lie together in one segment of a row
near its pins or its receive port, so its logic can be placed beside them.
The two tables of one comparator position, one from each half, sit side by
side, because the loader writes both from the same compare bits. The shell's
block RAMs take the same sites in both variants.

The sites of each unit are listed below.

=============================  ====  ===========  ============
Unit                           Row   Tap sites    Inline sites
=============================  ====  ===========  ============
receive port 0                 46    0            0
receive port 1                 22    13           13
receive port 2                 46    51           51
receive port 3                 70    51           51
receive port 4                 82    36           36
receive port 5                 82    50           50
host bridge                    22    14-18        14-18
bank A                         82    0-5          0-5
bank B                         22    45-50        45-50
bank front A                   82    6            6
bank front B                   22    51           51
statistics                     22    19-29        19-29
flow registers                 22    30-31        30-31
comparator configuration       70    0-3          0-3
comparator positions 0-17      46    14-49        14-49
comparator positions 18-31     70    4-31         4-31
port sequencer 0               46    1-13         1-8
port sequencer 1               22    0-12         0-7
port sequencer 2               22    32-44        36-43
port sequencer 3               70    38-50        42-49
port sequencer 4               82    23-35        23-30
port sequencer 5               82    37-49        41-48
tap export                     82    7-22         none
forwarding direction 0         46    none         9-12
forwarding direction 1         22    none         8-11
forwarding direction 2         22    none         32-35
forwarding direction 3         70    none         38-41
forwarding direction 4         82    none         31-34
forwarding direction 5         82    none         37-40
forwarding counts, policy      82    none         7-8
=============================  ====  ===========  ============

14.2 Shell
----------

The receive ports, the banks and the host bridge form the shell, which both
variants share. Its four modules are ``rx_port``, ``host_bridge`` and the
two parameterisations of ``flow_bank``. They are kept as their own hierarchy
in every synthesis run, so no constant of either core is propagated into
them. The shell is synthesized once, in a run that maps the whole tap, and
only the mapped shell modules are written. Each variant is then mapped in
full, and its own shell modules are replaced by those of the shell netlist
before its netlist is written. Both netlists therefore contain the same
shell cells under the same names, and the core of each variant is mapped
exactly as it would be with its own shell.

``make shell-lock`` writes the sites of the shell cells in a routed tap to
``constraints/shell_lock.txt``, and both variants are then placed with those
cells bound, so the inline unit is placed around the same shell. The other
cells are placed freely.

The stages that build and check the shell are listed below. A stage runs
again when the content of one of its inputs changes, so a new shell
netlist synthesizes both variants again.

===================  ===================================  ==============================================
Target               Inputs                               Result
===================  ===================================  ==============================================
synth-shell          RTL, ``flow/shell.tcl``              ``synth-shell/shell.json``, the shell modules
synth-tap            RTL, ``flow/synth.tcl``, shell       tap netlist with the shared shell
synth-inline         RTL, ``flow/synth.tcl``, shell       inline netlist with the shared shell
shell-netlist-check  shell, both netlists                 fails unless all three hold identical modules
shell-lock           routed tap placed with ``LOCKED=0``  ``constraints/shell_lock.txt``
shell-check          both netlists, both routed images    fails unless every shell cell shares its site
===================  ===================================  ==============================================

The shell netlist check compares the ports, attributes, cells and net names
of every shell module and the shell instances of both top modules. A
missing module, a module left as a black box or any difference fails it.
