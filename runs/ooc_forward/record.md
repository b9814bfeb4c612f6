# inline_forward out-of-context timing

## 1 Design under test

The run places and routes the inline forwarder on its own: six directions,
each with its cut-through buffer (four DP16KD with the read output register),
descriptor crossing, frame queue and transmit MAC, together with the verdict
FIFO, the policy table and the forwarding counters. The six `rx_clk` inputs,
`tx_clk` and `tx_clk_90` are constrained to 167 MHz and `core_clk` to
133 MHz, a third above 125 MHz and 100 MHz (`inline_forward.lpf`).

The wrapper `inline_forward_ooc.v` puts a reset bridge (`reset_sync`) in
front of each domain reset and builds the source registers that rx_port, the
flow manager and the host bridge provide in the device. These registers are
loaded through one serial input a domain, and the bus and watchdog outputs
are folded into one register output each, because the first wrapper's 333
port bits were placed around the die and pulled the logic apart. Out of
context there are no pads, so `run.sh` retypes the ODDRX1F cells of `tx_mac`
to `oddrx1f_ooc.v`, which takes both data inputs into fabric flip-flops.

## 2 Command

```
runs/ooc_forward/run.sh 1 2                      # BUILD=build/forward/ooc by default
PLACER=heap BUILD=build/forward/ooc_final runs/ooc_forward/run.sh 1 2
```

`BUILD`, `RTL_DIRECTORY`, `PLACER` (static by default) and `LIMIT` (seconds a
seed) override the defaults. The script runs these commands (TMPDIR=/tmp):

```
yosys -p "read_verilog rtl/reset_sync.v rtl/sync_bits.v rtl/inline_forward*.v
          rtl/tx_mac.v rtl/policy_table.v runs/ooc_forward/oddrx1f_ooc.v
          runs/ooc_forward/inline_forward_ooc.v;
          chtype -map ODDRX1F oddrx1f_ooc;
          synth_ecp5 -nowidelut -top inline_forward_ooc -json forward.json; stat"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
    --json forward.json --lpf runs/ooc_forward/inline_forward.lpf --lpf-allow-unconstrained \
    --placer static --seed N --report report_N.json --log nextpnr_N.log
```

## 3 Resources

The final netlist uses the resources below (yosys `stat` after
`synth_ecp5 -nowidelut`, wrapper included, and nextpnr's device utilisation).

| Resource        |  Count | Of LFE5U-85F |
|-----------------|-------:|-------------:|
| LUT4            |  8,042 |              |
| CCU2C           |  1,421 |              |
| TRELLIS_FF      |  7,917 |       83,640 |
| TRELLIS_DPR16X4 |    165 |              |
| DP16KD          |     24 |          208 |
| TRELLIS_COMB    | 12,968 |       83,640 |
| TRELLIS_RAMW    |    165 |       10,455 |

The 24 DP16KD are the six buffers of four. The DPR16X4 hold the two copies of
the policy table (64), the forwarding counters (30), the verdict FIFO (5)
and, in each direction, the start and end descriptors and the deadlines.

## 4 Results

The static placer did not legalize the run 12 netlist, which differs from the
final one only in the verdict registers, the counter decode and the idle TXD
value. Both seeds still reported `overlap: ... RAM=29.2%` after about 18,400
iterations and were stopped by the 45-minute limit with no timing result, as
the static placer had already done on the first netlist (`RAM=16.7%` and
`37.5%` after 55 minutes). ooc_comparator saw the same stall with its LUT
RAM. The static placer was not tried on the final netlist. The figures below
come from the heap placer on the final netlist, in MHz against 167 MHz
(`rx_clk`, `tx_clk`) and 133 MHz (`core_clk`).

| Seed | rx_clk[0] | rx_clk[1] | rx_clk[2] | rx_clk[3] | rx_clk[4] | rx_clk[5] | tx_clk | core_clk |
|-----:|----------:|----------:|----------:|----------:|----------:|----------:|-------:|---------:|
|    1 |    176.55 |    210.66 |    163.59 |    181.62 |    196.46 |    190.66 | 119.53 |   149.50 |
|    2 |    190.04 |    213.31 |    160.28 |    191.02 |    183.79 |    184.23 | 113.02 |   139.41 |

Lines of the seed 1 report:

```
Info: Critical path report for clock 'tx_clk' (posedge -> posedge):
Info:   clk-to-q  0.46  0.46 Source forward.verdicts.read_pointer_TRELLIS_FF_Q_1.Q
Info:    routing  2.39  5.39 Net forward.verdict_take (71,19) -> (34,16)
Info:    routing  1.70  7.29 Net forward.direction[4].queue.head_open[0] (34,16) -> (11,14)
Info:      setup  0.00  8.37 Source forward.direction[4].queue.head_open_LUT4_D_C_TRELLIS_FF_Q.DI
Info: 1.71 ns logic, 6.66 ns routing
Info: Critical path report for clock 'rx_clk[2]' (posedge -> posedge):
Info:   clk-to-q  0.46  0.46 Source forward.direction[2].buffer.write_down_TRELLIS_FF_DI.Q
Info:      setup  0.00  6.11 Source forward.direction[2].buffer.end_memory.0.0_DI_LUT4_Z_D_TRELLIS_FF_Q.CE
Info: 1.71 ns logic, 4.41 ns routing
ERROR: Max frequency for clock 'rx_clk[2]': 163.59 MHz (FAIL at 167.00 MHz)
ERROR: Max frequency for clock    'tx_clk': 119.53 MHz (FAIL at 167.00 MHz)
Info: Max frequency for clock  'core_clk': 149.50 MHz (PASS at 133.01 MHz)
```

The `tx_clk` path runs from the verdict FIFO's read pointer, through the
read enable, to the verdict registers of a queue on the far side of the die.

## 5 Closure

The first netlist reached 78.5 MHz on `tx_clk`, 105.5 MHz on `core_clk` and
120.8 MHz on the slowest receive clock (heap placer, seed 1). Each change
below moved a decision a register earlier or cut the routing between units.
The figures are from seed 1 of the heap placer, which spreads each direction
over much of the die, so they vary by some 10 MHz from run to run on the same
logic.

| Run | Change                                                                      | LUT4  | tx_clk | core_clk | slowest rx_clk |
|----:|-----------------------------------------------------------------------------|------:|-------:|---------:|---------------:|
|   1 | first netlist                                                               | 7,876 |  78.54 |   105.45 |         120.83 |
|   2 | start and read decisions from registered head values, verdict FIFO that compares with the head as it is read, registered down on the write side | 8,237 |  99.35 |   123.33 |  139.04 |
|   3 | two copies of the policy table, byte and used counts pipelined              | 8,770 |  98.56 |   136.46 |         157.38 |
|   4 | bytes left and buffered for both next pointers, Gray step kept ready        | 8,748 |  97.53 |   136.44 |         130.68 |
|   5 | verdict fields copied a direction, head match from the head compare, counter add split, publish registered | 8,454 | 96.15 | 146.56 | 131.72 |
|   6 | deadline compare registered, a verdict in the deadline cycle wins, lag from registered stores | 8,217 | 113.60 | 137.44 | 127.71 |
|   7 | wrapper with serial sources, stray counted a cycle later                    | 8,195 | 116.67 |   142.15 |         141.64 |
|   8 | intake decided a cycle ahead, hold started from a registered end            | 8,149 | 116.35 |   144.47 |         161.42 |
|   9 | verdict words registered in each direction's queue                          | 8,164 | 117.43 |   130.50 |         156.49 |
|  10 | compares of bytes left and buffered registered, counter select in two steps | 8,062 | 111.93 |   147.41 |         162.60 |
|  11 | head's end address held, walk flags registered                              | 8,107 | 116.60 |   144.55 |         126.68 |
|  12 | publication stopped while the crossing is down                              | 8,141 | 118.47 |   147.28 |         176.30 |
|  13 | verdict fields loaded only with the direction's own words, counter decode as parities, TXD zero between frames (final) | 8,042 | 119.53 | 149.50 | 163.59 |

The unit suite was run in full on the logic of runs 2 to 6 and 10 to 13 and
passed each time, except after run 6, where a changed testbench measurement
failed eight checks and was corrected before the next run. On the logic of
runs 7 to 9 only the policy, stray, deadline and cut cases were run. From run
5 to run 12 synthesis merged the six per-direction copies of the verdict
fields back into one, because each loaded the same word. In run 13 each copy
loads only its own direction's words, which keeps them apart.

## 6 Misses and what was not covered

Not met. `tx_clk` reaches 119.53 and 113.02 MHz on the final netlist, below
the 167 MHz target and below the 125 MHz clock itself. `rx_clk[2]` misses
167 MHz on both seeds by 3.4 and 6.7 MHz. The other receive clocks and
`core_clk` meet their targets on both seeds. The static placer did not
legalize the netlist, so no figure comes from it.

In the last runs the worst paths are 70 to 80 % routing. The heap placer
places the logic of one direction, its block RAM column and the shared
verdict FIFO and counters far apart, for example the verdict words crossing
from the FIFO at X71 to a queue at X34 (2.4 ns) and on to X11 (1.7 ns).
The remaining `tx_clk` paths are the queue's head and retire decisions, the
sixteen slot compares of an arriving verdict, and the verdict word into each
queue's registers. Further closure needs either a placement that keeps each
direction together or a register stage on the verdict path, which would add
a `tx_clk` cycle to the verdict budget of the specification (section 13.4).

The ODDRX1F output registers are replaced by fabric flip-flops, so the
fabric-to-IOLOGIC paths and the output timing at the pads are not covered.
Hold was not examined. The crossing paths are reported only as the single
flip-flop into the first synchronizer stage; the skew bounds of the new
pointer and counter crossings are not checked here.
