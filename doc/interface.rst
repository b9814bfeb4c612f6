==========================================
ribbonfish-dpi interface specification
==========================================

.. Generated sections are none; this document is written by hand.

1 Ports
=======

1.1 Port list
-------------

Both variants have the same top-level ports and the same pinout. The pins
and I/O standards below follow the pin and bank plan. Banks 7 and 3 run at
2.5 V, banks 0, 1, 2, 4 and 6 at 3.3 V. A vector lists its pins from bit 0
up, and the RGMII data of port i are bits 4i+3:4i.

=====================  =========  ================  =========  =======================================
Port                   Direction  Standard          Bank       Pins, bit 0 first
=====================  =========  ================  =========  =======================================
``clk25``              in         LVCMOS25          7          C2
``phy_rxc[5:0]``       in         LVCMOS25          7 (0-1)    K4 N6 H25 H24 K25 K24
                                                    3 (2-5)
``phy_rx_ctl[5:0]``    in         LVCMOS25          7 (0-1)    L4 N5 H26 M26 N24 N23
                                                    3 (2-5)
``phy_rxd[23:0]``      in         LVCMOS25          7 (0-7)    J4 M4 L5 H4 J6 K6 F5 F4
                                                    3 (8-23)   J24 J26 L24 L25 K26 L26 N26 N25
                                                               M24 P23 P22 P21 R23 T22 R21 T23
``phy_txc[5:0]``       out        LVCMOS25          7 (0-1)    D4 F2 V23 W22 P25 U26
                                                    3 (2-5)
``phy_tx_ctl[5:0]``    out        LVCMOS25          7 (0-1)    D3 F1 U22 W21 P26 T26
                                                    3 (2-5)
``phy_txd[23:0]``      out        LVCMOS25          7 (0-7)    B1 B3 C4 C3 E4 F3 E3 D1
                                                    3 (8-23)   U21 U23 W23 V21 T24 U24 R24 P24
                                                               T25 R26 V26 U25 V24 W26 W25 W24
``phy_mdc``            out        LVCMOS25          7          H5
``phy_mdio``           inout      LVCMOS25 pull-up  7          H6
``phy_reset_n``        out        LVCMOS25          7          M6
``relay[2:0]``         out        LVCMOS25          7          C1 D2 E1
``sram_a_clk``         out        LVCMOS33          6          V1
``sram_a_ce_n``        out        LVCMOS33          6          U2
``sram_a_we_n``        out        LVCMOS33          6          U1
``sram_a_bw_n[3:0]``   out        LVCMOS33          6          P2 P1 T2 R1
``sram_a_addr[17:0]``  out        LVCMOS33          6 (0-4)    T1 V3 W1 W2 W3 AA23 AB24 AA24
                                                    4 (5-17)   AB25 AA25 AE25 AD25 AF25 AE26 AD26 AC26
                                                               AB26 AA26
``sram_a_dq[35:0]``    inout      LVCMOS33          6          H3 J3 H2 H1 K2 J1 K3 L3
                                                               L2 M1 K1 L1 N1 N2 N3 M3
                                                               P4 P5 P6 N4 R4 T5 R6 T4
                                                               V4 U5 U6 U4 W4 V6 W5 W6
                                                               T3 U3 R3 P3
``sram_b_clk``         out        LVCMOS33          1          A22
``sram_b_ce_n``        out        LVCMOS33          1          B21
``sram_b_we_n``        out        LVCMOS33          1          C21
``sram_b_bw_n[3:0]``   out        LVCMOS33          1          D21 E21 C22 D22
``sram_b_addr[17:0]``  out        LVCMOS33          1          E16 B16 C16 A16 A17 B17 C17 D17
                                                               E17 C18 D18 E19 D19 C19 B19 A18
                                                               A19 A21
``sram_b_dq[35:0]``    inout      LVCMOS33          2 (0-31)   C25 C26 C23 C24 D23 D24 B26 B24
                                                    1 (32-35)  D25 E26 E24 D26 F25 F26 E23 F24
                                                               F22 F23 H22 H21 J21 K21 H23 L22
                                                               K22 J23 M21 M23 K23 L23 N21 N22
                                                               A23 B23 A24 A25
``bridge_clk``         in         LVCMOS33          0          A12
``bridge_data[31:0]``  inout      LVCMOS33          0 (0-25)   A2 A3 B4 A4 D5 C5 E6 D6
                                                    1 (26-31)  C6 B6 A5 A6 A8 A9 B8 C8
                                                               E8 D8 D9 C9 E10 D10 C10 B10
                                                               A10 A11 E13 E14 D13 D14 C13 C14
``bridge_be[3:0]``     inout      LVCMOS33          1          B13 B14 A14 A15
``bridge_txe_n``       in         LVCMOS33          0          B11
``bridge_rxf_n``       in         LVCMOS33          0          C11
``bridge_wr_n``        out        LVCMOS33          0          D11
``bridge_rd_n``        out        LVCMOS33          0          E11
``bridge_oe_n``        out        LVCMOS33          0          A13
``bridge_reset_n``     out        LVCMOS33          1          D16
``bridge_siwu_n``      out        LVCMOS33          4          AA22
=====================  =========  ================  =========  =======================================

The SRAM ports of bank 0 (hash bit 0 = 0) are ``sram_a_*`` and those of
bank 1 are ``sram_b_*``. Every SRAM and bridge input and output is
registered in its I/O cell. CLK25 enters on the dedicated input of PLL B,
every RXC on a primary clock input, and the bridge CLK on PCLKT0_0.

1.2 States at power-up and reset
--------------------------------

The outputs that are not plain data take the states listed below.

=====================  ====================================================================
Output                 State
=====================  ====================================================================
``phy_reset_n``        low from configuration until 32,768 ``wdog_clk`` cycles (13.5 ms)
                       after both PLLs have first locked, and while the PHY reset bit of
                       register 0x0543 is set
``relay[2:0]``         active high, all three at one level. High energizes relay k and
                       connects ports 2k and 2k+1 to their PHYs. Low releases it and joins
                       the pair's cables past the PHYs, which is also the unpowered
                       position. Tap: high from configuration and never low. Inline: low
                       from configuration, high from the first window boundary after an
                       arm at which no trip condition holds, low again from a trip until
                       the next arm
``phy_txc[5:0]``       125 MHz from PLL B, 90 degrees after ``tx_clk``, while PLL B is
                       locked
``phy_tx_ctl[5:0]``    low in the tap, and whenever no frame is being sent
``phy_txd[23:0]``      zero in the tap, and whenever no frame is being sent
``phy_mdc``            low, except during a management frame
``phy_mdio``           not driven, except low during the 0 bits of a management frame
                       (a board pull-up holds it high)
bridge outputs         OE_N, RD_N and WR_N high, DATA and BE released while ``host_clk``
                       is in reset. RESET_N and SIWU_N always high.
=====================  ====================================================================

The PHYs take their configuration from their strap pins, and the host can
change it through the MDIO registers (section 3.6).

1.3 RGMII
---------

Each port runs at 1000 Mb/s, one byte a clock, and other speeds are not
received. On receive the PHY adds the clock delay (RGMII-ID), so RXD and
RX_CTL are centred on the edges of RXC. The low nibble is taken at the
rising edge and the high nibble at the falling edge. RX_CTL carries RX_DV at
the rising edge and RX_DV XOR RX_ER at the falling edge. On transmit TXC is
forwarded 90 degrees (2 ns) after the data, so TXD and TX_CTL are centred on
its edges and the PHY must not add its own transmit delay.

1.4 SRAM
--------

Each bank drives one 256K x 36 pipelined no-bus-latency synchronous SRAM.
ADV/LD_N, OE_N, CEN_N and ZZ are tied low and MODE is tied on the board. The
clock is forwarded inverted through an ODDRX1F, so address, control and
write data are centred on its rising edge. Address and control are taken at
SRAM edge n. Read data are driven after edge n+1 and captured at edge n+2.
BW_N is taken with the address at edge n, and the write data at edge n+2. One idle cycle, with no request,
lies between the last write and a following read. The SRAM interface budget
gives the timing with its assumed datasheet figures.

1.5 Bridge signalling
---------------------

The bridge is a 32-bit synchronous FIFO interface clocked by its own CLK
(``host_clk``, 100 MHz). A word passes from host to probe at a rising edge of
CLK at which OE_N, RD_N and RXF_N are all low. A word passes from probe to
host at a rising edge at which WR_N and TXE_N are both low, with BE all ones.
The probe ignores BE on the words it reads.

The probe reads and writes one word every cycle while the host is ready. It
learns two cycles after deciding WR_N whether the word passed, so it keeps
every word until its outcome is known and offers a word only while the last
TXE_N it has seen is low. The host must keep TXE_N high for at least two
edges whenever it raises it. The word that follows a refused one is then
refused as well, and the probe offers both again in order. RD_N is low only
while the probe has room for the words in flight. The probe drives DATA and
BE only while OE_N is high. It raises OE_N one cycle before it drives them
and stops driving one cycle before it lowers OE_N. While both directions
have words waiting, the probe changes direction after at most 64 words.

2 Bridge packets
================

2.1 Commands and responses
--------------------------

The host sends commands and the probe answers each with one response, in
command order. Addresses are 16-bit register addresses of 32-bit words. The
packets are listed below.

===================  ==============  ===================================================
Packet               Direction       Words
===================  ==============  ===================================================
write                host to probe   {4'h1, 12'h000, address}, data
read                 host to probe   {4'h2, 12'h000, address}
write acknowledge    probe to host   {4'h1, 12'h000, address}
read response        probe to host   {4'h2, 12'h000, address}, data
record (tap)         probe to host   {4'h8, kind, 8'h00, length}, then length words
===================  ==============  ===================================================

In a command header, bits 27:16 are ignored, and a word whose bits 31:28 are
neither 1 nor 2 is discarded without a response. A command is executed only
when its response has room, so the response of a command with side effects
is never dropped, except by the resets in the last row of section 4. A write
to the domain reset register (0x0008) waits until every earlier command has
been answered, is acknowledged, and pulses its resets once the acknowledge
has been sent. Once the bridge has parsed the data word of that write, it
starts no further read from the host and parses no later command until every
domain the write pulsed is out of reset again. A receive port without RXC and
a domain whose PLL is unlocked are not waited for. The words already read or
in flight on the pins are kept through the reset, a host reset included, so
the commands after the write are answered in order. After the acknowledge of a write that resets the host
domain, no record starts until that reset is over. No command is taken into
the core while the command or the response FIFO is down.

2.2 Records
-----------

A record packet starts with the header word {4'h8, kind[3:0], 8'h00,
length[15:0]}, where length counts the words that follow. Records are sent
only between responses, and a response never waits behind a record that has
not started. The record kinds are listed below.

====  ==========  ======
Kind  Record      Length
====  ==========  ======
1     flow start  6
2     flow end    3
3     sample      13
====  ==========  ======

The flow-start record is laid out as follows. Reserved bits are 0.

====  =====  ==============================================================
Word  Bits   Field
====  =====  ==============================================================
0     31:0   lo_addr
1     31:0   hi_addr
2     31:16  lo_port
2     15:0   hi_port
3     31:0   signature (hash bits 63:32)
4     31:24  application
4     23:16  proto
4     15     bank
4     14:0   bucket
5     31:29  port that received the frame
5     28     reverse
5     27:0   reserved
====  =====  ==============================================================

The flow-end record is laid out as follows.

====  =====  ==============================================================
Word  Bits   Field
====  =====  ==============================================================
0     31:0   signature
1     31:24  application
1     23:16  timestamp of the entry when it ended
1     15     bank
1     14:0   bucket
2     31:2   reserved
2     1:0    reason (0 sweep, 1 expiry on lookup, 2 eviction)
====  =====  ==============================================================

The sample record is laid out as follows.

=======  =====  ===========================================================
Word     Bits   Field
=======  =====  ===========================================================
0 to 7   31:0   window, word k holding window bits 32k+31:32k (payload
                byte 4k in bits 7:0)
8        31:0   lo_addr
9        31:0   hi_addr
10       31:16  lo_port
10       15:0   hi_port
11       31:16  payload_length
11       15:8   proto
11       7:6    reserved
11       5:0    window_bytes
12       31:29  port that received the frame
12       28     reverse
12       27:0   reserved
=======  =====  ===========================================================

A core reset can empty the record FIFO after a record's header has been
sent. The bridge then completes the record with words of all ones, so the
host keeps its framing. The last word of every record has reserved bits, and
the host discards a record whose last word has any of them set.

3 Registers
===========

3.1 Map
-------

Every register is a 32-bit word at a 16-bit word address. Unmapped
addresses read 0 and ignore writes, and so do the registers of the variant
that is not built. Reserved bits read 0. Every register returns to its
default on a core reset unless stated otherwise. The address blocks are
listed below.

===============  ====================================================
Address          Block
===============  ====================================================
0x0000-0x00FF    identity, variant, status, domain reset
0x0100-0x01FF    flow manager control and counters
0x0200-0x025F    per-port counters, 16 words a port
0x0400-0x04FF    comparator staging, commit and readback
0x0500-0x053F    forwarding and watchdog (inline)
0x0540-0x054F    PHY management
0x0580-0x058F    export and sampler (tap)
0x0600-0x06FF    policy table (inline)
0x1000-0x27FF    statistics, 4 words for each (port, application)
===============  ====================================================

3.2 Identity, status and domain reset
-------------------------------------

The registers of the first block are listed below.

=======  ==============  ======  ===========================================================
Address  Name            Access  Contents
=======  ==============  ======  ===========================================================
0x0000   identity        R       0x52464450
0x0001   version         R       0x00010000
0x0002   configuration   R       [0] variant (0 tap, 1 inline), [15:8] ``SLOTS``
0x0003   status          R       [0] PLL A locked, [1] PLL B locked, [3:2] bank b ready at
                                 bit 2+b, [9:4] port i up at bit 4+i
0x0004   scratch         RW      any value, default 0
0x0008   domain reset    W       each 1 resets its domain for 128 ``host_clk`` cycles
                                 (1.28 us): [5:0] ``rx_clk[i]`` at bit i, [6] ``tx_clk``,
                                 [7] ``core_clk``, [8] ``sram_clk``, [9] ``host_clk``.
                                 Reads 0.
=======  ==============  ======  ===========================================================

A bank is ready once its initialization pass has finished, and a port is up
while its record FIFO is out of reset on both sides.

3.3 Flow manager
----------------

The flow manager's control registers are listed below.

=======  ==============  ======  ===========================================================
Address  Name            Access  Contents
=======  ==============  ======  ===========================================================
0x0100   theta           RW      [7:0] age limit θ, 1 to 255, default 6. A write of 0 is
                                 ignored.
0x0101   tick period     RW      ``core_clk`` cycles a tick, default 1,000,000,000. A
                                 write below 1024 sets 1024.
0x0102   now             R       [7:0] current timestamp
=======  ==============  ======  ===========================================================

The flow manager's counters start at 0x0110. Each is 32 bits, wraps and is
cleared by a core reset. A read or write of 0x0110 to 0x012A is answered
within 33 ``core_clk`` cycles, because the upper 24 bits of every counter
sit in one block RAM that a sweep visits once every 27 cycles. The value
read is the count at the cycle of the sweep's visit. The words are listed
below.

=============  ==============================================================
Address        Counter
=============  ==============================================================
0x0110         lookups sent to the banks
0x0111         lookup results that hit
0x0112         lookup results that missed and parked their bucket image
0x0113         unclassified verdicts
0x0114         pending table full
0x0115         bank initializing
0x0116         matches
0x0117         no matches
0x0118         inserts that created an entry
0x0119         inserts into an existing entry
0x011A         evictions
0x011B         expiries
0x011C         sweep deletions
0x011D         parity errors
0x011E         bad-FCS releases: matched frames released because their tail
               has fcs_ok 0, whether the image is then cancelled or handed
               over. A tail with only rx_error set is not counted.
0x011F         empty-window releases: frames released because their window
               holds no payload byte, whether the image is then cancelled or
               handed over
0x0120         keys that waited on an entry in progress (specification 5.3)
0x0121         stale responses (older epoch)
0x0122         sweep passes
0x0123         tap event drops: flow starts and unmatched windows that a port
               sequencer drops without offering them to the export, because
               it is still sending a record or another of its records falls
               due in the same cycle. They are not counted at 0x058B to
               0x058D. Always 0 in the inline unit.
0x0124         unexpected responses or results
0x0125         inserts sent
0x0126         cancels sent
0x0127         ticks
0x0128         hand-overs of an entry and its parked image to a waiting key
0x0129         ends discarded by the owner check
0x012A         keys of an older port generation discarded
=============  ==============================================================

Keys answered from an entry in progress, and hand-overs, are not counted at
0x0110 to 0x0112. Writing the tick period restarts the tick count.

3.4 Port counters
-----------------

Each port p has 16 words at 0x0200 + 16p + w, listed below. The counters are
32 bits, wrap, are cleared by a core reset and are kept through a receive
reset. Words 7 to 15 read 0. A read or write of words 0 to 6 is answered
within 48 ``core_clk`` cycles, because the upper bits of every port counter
sit in one block RAM that a sweep visits once every 42 cycles. The value
read is the count at the cycle of the sweep's visit.

====  ==================  =====================================================
Word  Counter             Counts
====  ==================  =====================================================
0     frames              frames whose tail record was taken
1     bytes               frame_length of those frames, low 32 bits
2     FCS errors          tails with fcs_ok 0
3     runts               tails with runt 1
4     receive errors      tails with rx_error 1
5     intake drops        frames dropped at intake
6     no-lookup frames    keys marked no lookup
====  ==================  =====================================================

3.5 Comparator
--------------

The comparator's registers are listed below.

=============  ================  ======  ====================================================
Address        Name              Access  Contents
=============  ================  ======  ====================================================
0x0400-0x0407  staging pattern   RW      word k = pattern bits 32k+31:32k
0x0408-0x040F  staging mask      RW      word k = mask bits 32k+31:32k
0x0410         staging control   RW      [7:0] application, [8] enable
0x0411         commit            W, R    write: slot number to commit the staging
                                         registers to. Read: [0] commit or rebuild busy
0x0412         readback slot     RW      [6:0] slot shown at 0x0420-0x0430
0x0413         commits           R       commits completed, wraps. A commit to a slot
                                         at or above ``SLOTS`` is not counted.
0x0420-0x0427  readback pattern  R       committed pattern of the readback slot
0x0428-0x042F  readback mask     R       committed mask of the readback slot
0x0430         readback control  R       [7:0] application, [8] enable of that slot
=============  ================  ======  ====================================================

The staging registers default to 0. A commit to a slot number at or above
``SLOTS`` is acknowledged and ignored, and a readback slot at or above
``SLOTS`` reads 0. The committed slots survive a core reset.

3.6 Forwarding and watchdog (inline)
------------------------------------

The inline unit's watchdog registers are listed below. They are not reset by
a core reset.

=======  ==================  ======  ======================================================
Address  Name                Access  Contents
=======  ==================  ======  ======================================================
0x0500   watchdog control    W       [0] arm, [1] release. A write with both set
                                     releases. A write with [1:0] not 0 completes
                                     after 256 ``core_clk`` cycles (2.56 us).
0x0500   watchdog state      R       [0] armed (relays energized), [1] tripped
0x0501   watchdog cause      R       latched until the next arm: [0] release command,
                                     [1] ``core_clk`` heartbeat, [2] ``tx_clk``
                                     heartbeat, [3] PLL A lock, [4] PLL B lock, [10:5]
                                     head wait of direction d at bit 5+d, [16:11]
                                     receive stall of port i at bit 11+i
0x0502   trips               R       [15:0] trips since configuration, wraps
=======  ==================  ======  ======================================================

An arm while armed or pending is ignored, and so is a release while
disarmed or tripped. A lock loss or a release trips a pending arm at once.
Every condition that holds in the trip cycle is latched in the cause.

The PHY management registers are listed below. They return to their
defaults on a core reset.

=======  ==================  ======  ======================================================
Address  Name                Access  Contents
=======  ==================  ======  ======================================================
0x0540   MDIO command        RW      a write starts a clause 22 frame: [15:0] write data,
                                     [20:16] register, [25:21] PHY address, [26] 1 write,
                                     0 read. Ignored while busy. Default 0.
0x0541   MDIO status         R       [0] busy, [1] no response (MDIO high in the second
                                     turnaround bit of the last read), [2] a command was
                                     written while busy, cleared when a command is
                                     accepted
0x0542   MDIO read data      R       [15:0] data of the last read, all ones when no PHY
                                     answered
0x0543   PHY reset           RW      [0] hold the PHYs in reset, default 0. [1] PHY_RESET_N
                                     is low (read only)
=======  ==================  ======  ======================================================

MDC is ``core_clk`` divided by 50 (2.0 MHz) and runs only during a frame.
A frame starts with a 32-bit preamble. MDIO changes at the falling edge of
MDC and is sampled at its rising edge.

Each direction d (received on port d) has 8 counters at 0x0510 + 8d + w,
listed below. They are 32 bits, wrap and are cleared by a core reset.

====  ==================  =======================================================
Word  Counter             Counts
====  ==================  =======================================================
0     frames sent         frames whose last byte left the transmit pins
1     policy drops        frames dropped by policy
2     remarked            frames sent with a new DSCP
3     late                frames passed at their deadline without a verdict
4     overflows           frames dropped because the buffer was full
5     underruns           frames ended with TX_ER because the buffer ran empty
6     short gaps          gaps shortened to 8 bytes
7     stray verdicts      verdicts discarded because their frame had started
====  ==================  =======================================================

3.7 Export and sampler (tap)
----------------------------

The tap's export registers are listed below. The counters are 32 bits, wrap
and are cleared by a core reset.

=======  ========================  ======  ==================================================
Address  Name                      Access  Contents
=======  ========================  ======  ==================================================
0x0580   sample period             RW      [15:0] N, one unmatched window in N is chosen,
                                           default 64. 0 stops sampling.
0x0581   token interval            RW      ``core_clk`` cycles between tokens, default
                                           10,000 (100 us). A write of 0 is ignored.
0x0582   token depth               RW      [7:0] most tokens held, default 16. A write of
                                           0 is ignored.
0x0588   flow starts sent          R       flow-start records written to the export FIFO
0x0589   flow ends sent            R       flow-end records written to the export FIFO
0x058A   samples sent              R       samples written to the export FIFO
0x058B   flow starts dropped       R       flow-start records lost to a full export FIFO
0x058C   flow ends dropped         R       flow-end records lost likewise
0x058D   samples dropped           R       samples lost likewise
0x058E   samples without a token   R       chosen windows that found no token
=======  ========================  ======  ==================================================

3.8 Policy table (inline)
-------------------------

Word 0x0600 + a holds the policy of application a, listed below. Every entry
defaults to 0 (pass), and entry 0 is never used because application 0 never
gets class hit.

====  ======  ==================================================
Bits  Field   Meaning
====  ======  ==================================================
1:0   action  0 pass, 1 drop, 2 remark, 3 pass
7:2   dscp    DSCP written by a remark
====  ======  ==================================================

A verdict takes its entry as it is when the verdict is released.

3.9 Statistics
--------------

The counters of port p and application a are the four words at
0x1000 + 4 x (256p + a) + w, listed below.

====  =====================================================================
Word  Contents
====  =====================================================================
0     packets 31:0. The read takes a snapshot of both 48-bit counters.
1     packets 47:32 of the snapshot
2     bytes 31:0 of the snapshot
3     bytes 47:32 of the snapshot
====  =====================================================================

Words 1 to 3 return the snapshot taken by the most recent word 0 read,
whatever port and application they address, so the host reads word 0
first. After a core reset the counters are cleared before updates are taken,
and a read waits until the clearing has finished.

4 Concurrent requests
=====================

Wherever two requests can meet on one address or resource, the outcome, or
the fact that the order is free, is listed below. Section numbers refer to
the specification.

=================================  =========================================================================
Requests                           Outcome
=================================  =========================================================================
back-to-back operations on one     The engine serves its requests in arrival order, and every read is merged
bucket                             with the earlier writes to its bucket (section 6.4). Each operation sees
                                   the effect of every earlier one, so the second of two lookups of a way
                                   sees the first one's refresh.
lookup against insert of one flow  The bank front keeps one key of a hash in progress (section 5.3). A
                                   later key of the hash waits and takes the first key's result, hit with
                                   the application once the insert result has returned. A lookup sent after
                                   an insert sees the inserted way.
keys of one hash from two ports    The key that the bank front takes first owns the entry, and the order
                                   between the ports is free (it depends on the request switch's round
                                   robin). The first frame gets its own lookup's verdict (miss for a new
                                   flow). The other gets hit with the application when the first is
                                   inserted, or takes over the entry and its parked image with class miss
                                   when the first ends without an insert, or is looked up after the first
                                   ends unclassified.
an end against a reset             Ends and a port's reset message travel in order on one path, so every
                                   end of a frame reaches its bank front before the port's reset. After a
                                   bank reset the entry named by an end may have passed to another key. The
                                   end then fails the owner check and is discarded, and an insert end is
                                   still answered, with created 0.
sweep against lookup or insert on  Sweep reads are ordinary reads in the engine's issue order and are
one bucket                         merged like lookups. The issue order is free and decides the outcome. A
                                   refresh issued before the sweep read keeps the way, and a delete issued
                                   before a lookup makes it miss. A sweep delete updates the parked images
                                   of its bucket, so a later insert sees the way empty.
a write against a parked image     Every write to a bucket, queued or issued, updates every parked image of
                                   that bucket before a later insert chooses its way (section 6.3).
a slot commit against a window in  Windows accepted before the input hold are compared with the old slot
flight                             and those after it with the new one. No window sees a mix, and results
                                   keep window order.
staging writes during a commit     Writes to the staging, control and commit registers, and readback reads,
                                   wait until the running commit or rebuild has finished. The commit uses
                                   the staging values at its commit write. Reads of the staging registers,
                                   busy and commits answer at once.
two commits in a row               The second commit write waits until the first has finished and then
                                   commits the staging registers as they are at that time. Commits rises
                                   by one for each.
a counter read while it counts     A 32-bit counter returns its value at one cycle of the read, and a frame
                                   counted in that cycle may or may not be included. A statistics snapshot
                                   takes both 48-bit counters in one cycle, so its four words belong to the
                                   same frames.
register responses against the     Responses keep command order. A record and a response never interleave,
record stream                      and a response ready at the same time as a record goes first. The order
                                   of a response and a record is otherwise free, so a record can report an
                                   event before or after a read that observes it.
a policy write against frames in   A verdict uses the policy entry as it is when the verdict is released.
flight (inline)                    The order of a write and a verdict released in the same cycle is free.
a θ write against requests in      Each lookup and insert carries the θ of its release, and a sweep pass
flight                             uses the θ of its sweep start.
arm against a trip condition       An arm while a condition holds trips again at the next window
(inline)                           boundary. Release wins over arm in one write.
a reset against outstanding        A receive reset loses its port's frames in progress without verdicts. A
requests                           bank reset answers the keys outstanding there as unclassified, and
                                   responses of an older epoch are discarded. A core reset loses the
                                   commands not yet answered. A host reset loses the response of the
                                   command being executed, which still completes. A write to the domain
                                   reset register waits until every earlier command has been answered, and
                                   commands after it wait until the reset domains are out of reset.
=================================  =========================================================================
