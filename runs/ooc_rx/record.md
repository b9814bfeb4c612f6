# rx_port out-of-context timing

## 1 Design under test

The run places and routes one receive port (`rx_port` with its MAC, parser,
CRC-64 hash, record FIFO and record split) on its own, with `rx_clk`
constrained to 167 MHz and `core_clk` to 133 MHz, a third above 125 MHz and
100 MHz. Out of context there are no pads, so nextpnr cannot pack the
IDDRX1F cells of `rgmii_rx`. The run therefore reads `rgmii_rx_ooc.v`, which
builds the same rising, falling and re-timing registers from fabric
flip-flops. The pad-to-IOLOGIC capture and the IOLOGIC-to-fabric paths are
not covered here and belong to the full-chip run.

## 2 Command

The flow script synthesizes once and places the given seeds, two at a time:

```
runs/ooc_rx/run.sh 1 2 3 4                       # BUILD=build/rx/ooc by default
```

`BUILD`, `RTL_DIRECTORY` and `PLACER` override the output folder, the source
folder and the placer (static by default). The script runs these commands
(TMPDIR=/tmp):

```
yosys -p "read_verilog rtl/reset_sync.v rtl/sync_bits.v rtl/async_fifo.v
          runs/ooc_rx/rgmii_rx_ooc.v rtl/rx_mac.v rtl/crc64_xz.v
          rtl/parser.v rtl/rx_port.v runs/ooc_rx/rx_port_ooc.v;
          synth_ecp5 -nowidelut -top rx_port_ooc -json rx_port.json; stat"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
    --json rx_port.json --lpf runs/ooc_rx/rx_port.lpf --lpf-allow-unconstrained \
    --placer static --seed N --report report_N.json --sdf routed_N.sdf --log nextpnr_N.log
python3 runs/ooc_comparator/sdf_slack.py routed_N.sdf 5.988 100 --from RX_RESETS
python3 runs/ooc_comparator/sdf_slack.py routed_N.sdf 7.518 100 --from CORE_RESETS
```

`--lpf-allow-unconstrained` only lets the unplaced ports through. The clocks
come from `rx_port.lpf` (FREQUENCY PORT). `rx_port_ooc.v` puts a reset bridge
(`reset_sync`) in front of each reset input, as `reset_control` does in the
device, so the paths from the domain resets are timed. The two `sdf_slack.py`
commands list every endpoint reached from the reset bridges and the local
reset copies, with its slack at 167 and 133 MHz. `RX_RESETS` and
`CORE_RESETS` stand for the cell-name patterns of the bridges and copies of
each clock, which `run.sh` sets.

Sections 3 and 4 were run before the wrapper existed, with `rx_port` as the
top and the heap placer.

## 3 Results of the first closure

The netlist at the end of the first closure used the resources below (yosys `stat`, and nextpnr's
device utilisation).

| Resource             | Count | Of LFE5U-85F |
|----------------------|------:|-------------:|
| LUT4                 |  2630 |              |
| CCU2C (carry pairs)  |   133 |              |
| TRELLIS_COMB (slots) |  2990 |        83640 |
| TRELLIS_FF           |  2627 |        83640 |
| DP16KD               |     1 |          208 |

Its maximum frequencies are listed below.

| Seed | rx_clk (MHz) | core_clk (MHz) | Result |
|-----:|-------------:|---------------:|--------|
|    1 |       171.09 |         135.96 | met    |
|    2 |       173.70 |         143.43 | met    |
|    3 |       179.18 |         144.59 | met    |
|    4 |       175.90 |         143.66 | met    |

Lines of the seed 1 report:

```
Info: Critical path report for clock 'rx_clk' (posedge -> posedge):
Info:   clk-to-q  0.46  0.46 Source records.write_binary_TRELLIS_FF_Q.Q
Info:      setup  0.00  5.84 Source records.write_accept_LUT4_Z_C_LUT4_A_Z_TRELLIS_FF_DI.DI
Info: 2.02 ns logic, 3.82 ns routing
Info: Critical path report for clock 'core_clk' (posedge -> posedge):
Info:   clk-to-q  5.05  5.05 Source records.storage.0.0.DOB0
Info:      setup  0.00  7.36 Source buffer_first_TRELLIS_FF_Q_18.M
Info: 5.05 ns logic, 2.31 ns routing
Info: Max frequency for clock   'rx_clk': 171.09 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock 'core_clk': 135.96 MHz (PASS at 133.01 MHz)
Info: Max delay posedge core_clk -> posedge rx_clk  : 1.09 ns
Info: Max delay posedge rx_clk   -> posedge core_clk: 1.30 ns
```

The remaining `rx_clk` path is the FIFO full flag (write pointer less the
read pointer seen, then the compare for a write in the same cycle). The
`core_clk` path is the DP16KD read port, used without its output register
(5.05 ns clock to output), into the two-word buffer of the record split.
Every cross-domain path is a single flip-flop to the first stage of a
synchronizer.

## 4 First closure

The first netlist reached 107 MHz on `rx_clk`. Every critical path was
logic depth or fan-out in front of a wide register, and each fix moved a
decision one register earlier or cut the fan-out of a control signal. The
changes are listed below in the order they were made, with the `rx_clk`
result of seeds 1 and 2.

| Cause on the critical path                                   | Fix                                                         | rx_clk (MHz)  |
|--------------------------------------------------------------|-------------------------------------------------------------|---------------|
| window byte mask compare and 14-way record mux into DP16KD   | registered byte enables, record loaded whole                | 107 to 112    |
| MAC byte fan-out to the 256 window store enables             | store one cycle late through a one-hot pointer              | 112 to 128    |
| field captures behind the no-lookup priority chain           | fields taken by position outside the walk                   | 128 to 131    |
| FIFO full from two chained subtractions, reservation adder   | full registered, one adder for the reservation              | 131, 121      |
| byte fan-out into the walk decisions                         | parser input stage with pre-decoded byte flags              | 137, 131      |
| no-lookup decision in front of every walk register           | each state ends the walk itself                             | 135, 134      |
| write_down into the intake and the reservation chain         | registered FIFO state for intake, parallel adders           | 138, 150      |
| TCP payload compare and subtract in the walk                 | computed the cycle after the data offset                    | 150, 154      |
| payload length mux into the window size                      | separate TCP length register                                | 157, 144      |
| 8-way word mux into the FIFO data input                      | registered two-word buffer filled from its own count        | 156, 157      |
| 48-bit endpoint compare into the 104-bit tuple mux           | addresses compared a cycle ahead, order registered          | 144, 144      |
| length limit and SFD compare in the MAC enables              | MAC input stage, registered length limit                    | 148, 163      |
| shift and load fan-out of the 288-bit record register        | one-hot word select, queues kept in flip-flops              | 152, 175      |
| frame start priority on the header field enables             | fields that do not reset ignore the frame start             | 171, 174      |

The added pipeline stages move the key one to two cycles later than the
first netlist. The record FIFO and its reset handshake were not changed by
the closure except for the full flag and the free count.

## 5 Local resets

In the first place and route of the full tap, four of the six receive clocks
missed 125 MHz. Every failing path started at the port's reset bridge and
went to the record FIFO storage or the MAC frame start, with 75 to 90 % of
its delay in routing. The bridge drove the asynchronous reset of every
control and data register of the port, 725 loads on `rx_clk` and 97 on
`core_clk`, and through `write_down` the FIFO write enable. With the device
85 % full the port is spread out, and that one net spans it.

Each sub-block now takes its own registered copy of its domain reset. A copy
is a flip-flop set asynchronously by the domain reset and cleared on the next
clock, so assertion is unchanged and release comes one clock later. Every
copy is one register deep, so the MAC, parser, writer and FIFO of a domain
still leave reset on the same edge and agree on the parity of the first
frame. The copies carry `keep`, because synthesis would otherwise merge them.
The copies and their loads are listed below (yosys, asynchronous reset pins).

| Copy               | Clock      | Loads | Registers                                   |
|--------------------|------------|------:|---------------------------------------------|
| `mac_reset`        | `rx_clk`   |     9 | MAC input strobes, framing state            |
| `parser_reset`     | `rx_clk`   |    23 | walk state, event strobes, hash valid       |
| `writer_reset`     | `rx_clk`   |    49 | intake, record queues, word writer          |
| `fifo_write_reset` | `rx_clk`   |    38 | FIFO write side, handshake, `write_down`    |
| `fifo_read_reset`  | `core_clk` |    38 | FIFO read side, handshake, `read_down`      |
| `split_reset`      | `core_clk` |    11 | record split                                |
| `drop_reset`       | `core_clk` |    48 | drop count synchronizer and register        |

Registers that are loaded at the frame start, or read only together with a
valid strobe, lost their reset: the MAC byte pipeline, CRC, length and
frame status, the parser's byte flags, header fields, counters, lengths and
window descriptor, the tuple and hash, and the sequence numbers held by frame
parity. Control state kept its reset. No port changed behaviour, except that
each domain leaves reset one clock later. The register counts of `rx_port`
with `rgmii_rx` (IDDRX1F) are listed below (yosys `synth_ecp5 -nowidelut`).

| Netlist | LUT4  | Flip-flops | Asynchronous reset | Synchronous set or reset | No reset |
|---------|------:|-----------:|-------------------:|-------------------------:|---------:|
| before  | 2,640 |      2,607 |                822 |                      305 |    1,480 |
| after   | 2,463 |      2,624 |                223 |                      595 |    1,806 |

The synchronous set and reset pins are the frame-start loads that yosys maps
onto LSR, driven by local decode.

With the reset spread over the copies the parser's header walk set the
`rx_clk` path on most seeds: the compares of `header_left`, `window_left` and
`count` in front of the no-lookup decision and the walk enables. Each compare
moved into a flag register that follows every load of its counter, and the
parity of a no-lookup key is now taken from `window_due_parity`, which holds
the frame parity of the previous cycle, instead of a register enabled by the
no-lookup decision. The maximum frequencies on four seeds with the static
placer are listed below in MHz, against 167 MHz (`rx_clk`) and 133 MHz
(`core_clk`).

| Netlist                                         | Seed 1 | Seed 2 | Seed 3 | Seed 4 | `core_clk`, seeds 1 to 4        |
|-------------------------------------------------|-------:|-------:|-------:|-------:|---------------------------------|
| before                                          | 150.74 | 166.89 | 170.59 | 161.24 | 160.49, 160.44, 157.53, 156.52  |
| local resets, no reset on data registers        | 158.13 | 150.33 |        |        | 161.47, 159.01                  |
| `header_last`, `window_left_zero` registered    | 169.66 | 188.36 | 167.25 | 160.88 | 161.47, 160.69, 160.57, 151.15  |
| count flags, no-lookup parity (final)           | 176.93 | 178.28 | 171.17 | 179.66 | 164.88, 157.23, 158.63, 159.69  |

The endpoints reached from the `rx_clk` reset bridge and copies fell from 766
to 160 (`sdf_slack.py --from`). Their worst slack is about the same, 1.0 to
1.4 ns at 167 MHz, because out of context the port is compact. The worst path
starts at `fifo_write_reset` and runs through `write_down` to the intake
decision. On `core_clk` the 219 endpoints of the bridge are now split over
three copies.

```
seed 1, before
Info: Critical path report for clock 'rx_clk' (posedge -> posedge):
Info:   clk-to-q  0.46  0.46 Source port.parse.in_high_ipv4_TRELLIS_FF_DI_Q_LUT4_A_D_LUT4_C_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.Q
Info:      setup  0.00  6.63 Source port.parse.no_lookup_TRELLIS_FF_CE.CE
Info: 1.50 ns logic, 5.13 ns routing
ERROR: Max frequency for clock   'rx_clk': 150.74 MHz (FAIL at 167.00 MHz)
endpoints below 100.00 ns slack at 5.99 ns: 766
    1.21 ns     5  port.stage_fill
                 port.stage_fill <- port.records.write_accept <- port.records.write_down <- port.mac.reset

seed 1, final
Info:   clk-to-q  0.46  0.46 Source port.parse.is_tcp_TRELLIS_FF_Q.Q
Info:      setup  0.36  5.65 Source port.parse.payload_window_TRELLIS_FF_Q_5.LSR
Info: 1.65 ns logic, 4.00 ns routing
Info: Max frequency for clock   'rx_clk': 176.93 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock 'core_clk': 164.88 MHz (PASS at 133.01 MHz)
endpoints below 100.00 ns slack at 5.99 ns: 160
    1.28 ns    40  port.mac.frame_start
                 port.mac.frame_start <-  <- port.records.write_down <- port.fifo_write_reset
```

In the report the reset bridge's output register is named after the first net
it drives (`port.mac.reset` before the change). The heap placer figures of
section 3 are not comparable with these, because the static placer gives
different and more widely spread results on the same netlist.

## 6 Not covered

The IDDRX1F capture is replaced by fabric flip-flops, so input setup and
hold at the pads are not checked here. The reset inputs of the wrapper are
ports, which are not timed out of context. From the reset bridges on, every
path is timed, including the reset pins (LSR) of the flip-flops, which
nextpnr times as setup at the clock edge. Hold was not examined. The
synchronizer inputs are reported only as the maximum cross-domain delays
above. The margin of `core_clk` depends on the DP16KD clock-to-output time,
and an output register on the read port would add one cycle of latency.
