======================================
SRAM interface timing budget
======================================

1 Interface
===========

Each bank drives one 256K x 36 pipelined no-bus-latency synchronous SRAM
from ``sram_clk`` (75 MHz, 13.333 ns). Every output and input of the SRAM
is registered in the I/O cells of the LFE5U-85F. Address, chip enable,
write enable and byte writes leave from output registers on the rising edge
of ``sram_clk``. The SRAM clock leaves through an ODDRX1F that drives the
pin low in the first half of the period and high in the second, so the
SRAM samples half a period after the FPGA launches. Write data and its
tristate enable leave from the output and tristate registers of each DQ
cell. Read data is captured by the input register of each DQ cell on the
falling edge of ``sram_clk`` and moved to the rising edge by one fabric
register. ADV/LD_N, OE_N, CEN_N, ZZ and MODE are tied on the board.

1.1 SRAM cycle behaviour
------------------------

The engine relies on the SRAM behaviour listed below, with edge n the SRAM
clock edge that takes the address of an operation.

=====================  ====================================================
Operation              Behaviour at the SRAM pins
=====================  ====================================================
deselect               CE_N high at edge n. Nothing is read or written.
read                   CE_N low and WE_N high at edge n. The SRAM drives
                       DQ from tCLZ after edge n+1, with the data valid
                       tCO after edge n+1 and held until tOH after edge
                       n+2. It releases DQ tCHZ after edge n+2 unless
                       edge n+1 also took a read.
write                  CE_N and WE_N low at edge n, BW_N[i] low for each
                       lane i to write, all taken at edge n. DQ is taken
                       at edge n+2. Lane i is DQ[9i+8:9i].
read after write       A read of the same address at edge n+1 or n+2
                       after a write is forwarded by the device. The
                       engine does not rely on this and the testbench
                       model returns inverted lanes in that case.
=====================  ====================================================

The slot scheduler decides the operation of each ``sram_clk`` cycle. The
decision goes straight into the output registers of the I/O cells, so the
SRAM takes it at the falling edge of ``sram_clk`` one and a half cycles
after the decision. Read data of a slot reaches the engine four cycles
after the decision, three of them from the output register edge to the
retiming register. One idle slot follows the last write before a read. A
write may follow a read in the next slot.

1.2 Reset
---------

An SRAM-domain reset is asserted asynchronously, but the I/O registers take
it through their data inputs, so the pins change only at ``sram_clk``
edges and never inside a setup or hold window of the SRAM. From the first
edge of the reset, CE_N, WE_N and BW_N are high. DQ is driven only for the
writes that the SRAM has already taken, and is released from the third
edge. The clock keeps running.

2 Assumed figures
=================

No board or device has been measured. The figures below are assumed and
must be replaced by those of the chosen SRAM, the LFE5U-85F-7 data sheet
and the board layout before release. The SRAM figures are those of a
166 MHz grade pipelined NoBL 256K x 36 part at 3.3 V, a grade faster than
the 133 MHz minimum.

======================================  ========  ========  =====  ========
Parameter                               Min       Max       Unit   Source
======================================  ========  ========  =====  ========
SRAM clock to data valid (tCO)          .         3.5       ns     assumed
SRAM data hold from clock (tOH)         1.5       .         ns     assumed
SRAM clock to output on (tCLZ)          1.5       .         ns     assumed
SRAM clock to output off (tCHZ)         .         3.0       ns     assumed
SRAM input setup (tS), all inputs       1.5       .         ns     assumed
SRAM input hold (tH), all inputs        0.5       .         ns     assumed
FPGA output register to pad (tOUT)      2.0       4.0       ns     assumed
FPGA output enable and disable (tOZ)    2.0       4.0       ns     assumed
FPGA skew between two outputs of a      .         0.5       ns     assumed
bank on one clock (tSKEW)
FPGA input register setup at the pad    0.5       .         ns     assumed
(tSUI)
FPGA input register hold at the pad     1.0       .         ns     assumed
(tHI)
Board trace, each way (tPCB)            0.2       0.4       ns     assumed
``sram_clk`` jitter from PLL A (tJ)     .         0.2       ns     assumed
======================================  ========  ========  =====  ========

The FPGA figures are taken from the internal clock edge at the I/O cell,
whose insertion delay PLL A compensates. The SRAM clock at its pin lags
the falling edge of ``sram_clk`` by tCK = tOUT + tPCB, 2.2 ns to 4.4 ns.

3 Address, control and write data at the SRAM
=============================================

Address, control and write data leave on a rising edge of ``sram_clk`` and
the SRAM takes them at the following falling edge, delayed like them by an
output register and a trace. Their setup and hold at the SRAM are derived
below with T = 13.333 ns. Only the skew between the two outputs counts,
because both pass through the same kind of I/O cell and trace.

=======================================  ===================================  ========
Check                                    Derivation                           Slack
=======================================  ===================================  ========
setup at the SRAM                        T/2 - tSKEW - tPCB skew 0.2 - tJ     4.27 ns
                                         - tS
hold at the SRAM                         T/2 - tSKEW - tPCB skew 0.2 - tJ     5.27 ns
                                         - tH
=======================================  ===================================  ========

The write data of a write taken at edge n is launched half a period before
edge n+2 and held until half a period after it, so its setup and hold are
those of the table. The tristate register turns the DQ outputs on at the
same launch edge.

4 Read data capture
===================

A read taken at SRAM edge n is valid at the FPGA pins from edge n+1 plus
tCK, tCO and tPCB until edge n+2 plus tCK, tOH and tPCB. Measured from the
rising ``sram_clk`` edge R that follows SRAM edge n+1 by half a period
less tCK, the data is valid from -6.667 + tCK + tCO + tPCB to 6.667 + tCK +
tOH + tPCB. The window at the input registers is therefore from 1.63 ns
(latest, tCK 4.4 ns, tCO 3.5 ns, tPCB 0.4 ns) to 10.57 ns (earliest, tCK
2.2 ns, tOH 1.5 ns, tPCB 0.2 ns) after edge R.

The capture edges that the budget compared are listed below. The falling
edge of ``sram_clk`` is the only one with positive setup and hold slack,
so it is used and the capture clock input of the bank is left unconnected.

====================================  ===========  ===========  ==========
Capture edge                          Setup slack  Hold slack   Result
====================================  ===========  ===========  ==========
rising edge R                         -2.33 ns     9.37 ns      fails
falling edge, R + 6.667 ns            4.33 ns      2.70 ns      used
next rising edge, R + 13.333 ns       11.00 ns     -3.97 ns     fails
====================================  ===========  ===========  ==========

Setup slack is the capture time less the end of the data settling, tSUI
and tJ. Hold slack is the start of the next data less the capture time,
tHI and tJ.

The input register then feeds a fabric register on the next rising edge, a
half-period path inside the FPGA. nextpnr-ecp5 times the input register of
an I/O cell on the rising edge although its clock is inverted there, so its
own analysis checks this path against a whole period only. The path is
therefore checked after routing from the routed SDF file
(``flow/capture_check.py``). The clock to output of the input register, the
route to the fabric register, its setup time and the clock skew must stay
within half a period less a margin of 1.0 ns. The margin allows 0.67 ns for
a duty cycle of 45 % to 55 %, the 0.2 ns of tJ, and 0.13 ns for clock skew,
which the SDF file gives as zero. The duty cycle and the skew allowance are
assumed. On the routed tap of the eighth place-and-route record (seeds 2
and 3) all 72 paths pass, the latest arriving at 3.46 ns and 3.57 ns
against the 5.67 ns allowed. The inline unit has not been routed, so its
paths are unchecked.

5 Bus turnaround
================

The FPGA drives the write data of a write taken at SRAM edge n from the
rising ``sram_clk`` edge half a period before edge n+2 until the rising
edge half a period after it, plus tOZ. A read taken at edge m turns its
outputs on tCLZ after edge m+1 and off tCHZ after edge m+2. The two turns
are checked below with the worst combination of the assumed figures.

=======================================  ==================================  ========
Turn                                     Derivation                          Margin
=======================================  ==================================  ========
write at n, read at n+1 (not used)       tCK min + tCLZ - (T/2 + tOZ max     -7.37 ns
                                         + tPCB max)
write at n, idle, read at n+2            T + tCK min + tCLZ - (T/2 + tOZ     5.97 ns
                                         max + tPCB max)
read at m, write at m+1                  T/2 + tOZ min - tCK max - tCHZ -    0.87 ns
                                         tPCB max
read at m, write at m+1, outputs of      T/2 - tSKEW - tCHZ - 2 tPCB max     2.37 ns
one bank
=======================================  ==================================  ========

The first line is the contention that the idle slot removes. The FPGA
releases DQ half a period before the SRAM can turn on. From a read to a
write, the SRAM is off before the FPGA drives, so no idle slot is needed.
The margins are taken at the FPGA pins. The read-to-write margin is 0.87
ns if the clock output and the data outputs take opposite extremes of tOUT
and tOZ, and 2.37 ns when they differ by no more than tSKEW, the case that
applies to outputs of one bank on one clock.

6 Slot timing
=============

The latencies of the interface in ``sram_clk`` cycles are listed below,
from the cycle in which the slot scheduler decides an operation.

=============================================  ======
Event                                          Cycles
=============================================  ======
I/O output registers loaded                    1
SRAM takes address and control                 1.5
SRAM takes write data                          3.5
read data in the DQ input registers            3.5
read data in the retiming register             4
read data merged into the bucket buffer        5
=============================================  ======

A write slot is therefore followed by an idle slot before a read, and the
write-to-read idle of section 5 matches the engine's rule. A read returns
before any write issued after it reaches the SRAM array, and a write
reaches the array in time for a read decided three or more slots later.
The engine merges every write decided in the six slots before a read's
data returns, and every queued write, so it never depends on the SRAM's
own forwarding.
