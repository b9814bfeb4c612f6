# Top-level testbench on the first complete RTL

The top-level testbench (`tb/`) was built against the first cut of the
complete RTL (the working tree of `rtl/` and `sim/`, whose concatenated
files have a sha256 starting 9a151b1f0a255f5b) and run on the tap, with one
case on the inline unit. It builds only with the instance paths
overridden. Of the 17 cases of the CI set, 15 pass. `line_rate` and
`reset_core` fail on faults of the flow manager, and the inline case fails on
the relays.

## Build

`probe_top` names its units `manager`, `bank_a`, `bank_b`, `comparator`,
`application_statistics`, `bridge` and `receive[i].port`, where the
testbench's default paths were `u_flow_manager`, `u_bank_a`, `u_bank_b` and
so on. The default build, which used those names, stops in Verilator:

    %Error: tb_top.v:237:40: Can't find definition of 'u_flow_manager' in dotted scope/variable: 'dut.u_flow_manager'

The runs below override the paths. Both variants build in 3.3 minutes with
two jobs.

    make -C tb build BUILD=$PWD/build/tb/real \
        PATHS="+define+PATH_MANAGER=dut.manager +define+PATH_BANK_A=dut.bank_a +define+PATH_BANK_B=dut.bank_b"

## SRAM byte writes

The first runs had the SRAM models take BW_N at edge n+2 with the write data,
as the interface specification then said. The engine drives BW_N with the
address at edge n, as the datasheets of pipelined no-bus-latency parts give
it, so the last two init writes of each bank and every insert, refresh and
delete arrived with no lane enabled, and every case failed:

    error 916.880 us bank_response: bank 0 response 6 (lookup result, bucket 0x5e1b): flags 2 (expected 1) app 0 (expected 3)
    error 999.100 us sram_image: SRAM A bucket 0x7fff word 4: never written, expected 0x000000000

The interface specification (section 1.4) now takes BW_N with the address,
and so do the models (`SRAM_BW_EDGE=0`, the default).

| BW_N taken at  | CI set on the tap | Inline case |
|----------------|-------------------|-------------|
| edge n+2       | 0 of 17 pass      | fails       |
| edge n         | 15 of 17 pass     | fails       |

## Results

    python3 tb/run_cases.py --binary build/tb/real/tap/tb_probe --set ci --jobs 2 \
        --logs build/tb/real/logs --binary-inline build/tb/real/inline/tb_probe \
        --inline-cases handshake_greeting -- --signatures tests/cases/signatures.txt

Each case is its own simulation from power-up and spends about 0.9 ms of
simulated time (11 s) in the init pass of the banks. The simulation runs at
about 2,900 time slots a microsecond, some 80 us of simulated time a second.

| Case                         | Result | Wall time |
|------------------------------|--------|-----------|
| handshake_greeting           | PASS   | 15 s      |
| back_to_back                 | PASS   | 12 s      |
| bucket_pair                  | PASS   | 14 s      |
| bucket_evict                 | PASS   | 12 s      |
| commit_mid_traffic           | PASS   | 16 s      |
| line_rate                    | FAIL   | 14 s      |
| bad_fcs_greeting             | PASS   | 15 s      |
| malformed                    | PASS   | 16 s      |
| bulk_unmatched               | PASS   | 17 s      |
| reset_rx_clock               | PASS   | 18 s      |
| reset_rx_register            | PASS   | 18 s      |
| reset_core                   | FAIL   | 17 s      |
| reset_sram                   | PASS   | 26 s      |
| reset_tx                     | PASS   | 16 s      |
| reset_host                   | PASS   | 15 s      |
| short_tick                   | PASS   | 124 s     |
| generated_smoke              | PASS   | 23 s      |
| handshake_greeting (inline)  | FAIL   | 12 s      |

The set took 237 s of wall time with two jobs and adds up to 400 s on one
core. Seed 2 gave the same results on the tap with the previous cut of the
manager. Of the full set,
`generated_mixed` (5,814 frames) passes in 67 s and `generated_line_rate`
fails like `line_rate`.

### line_rate

With all six ports receiving minimum frames, the flow manager takes a key
every 202 ns on average (397 keys in 80 us), and line rate needs one every
112 ns. The record FIFOs fill and 206 of the 960 frames are dropped at
intake, 34 or 35 on each port. An earlier cut of the manager took a key
every 148 ns and dropped 30. The count was the same with a stand-in bank that
answered at once, so the bank is not the limit. The generator's line-rate
traffic loses 754 of 5,530 frames.

    error 1075.100 us line_rate: port 0 dropped 34 frames at intake at line rate

### reset_core

After a core reset in mid-traffic the manager takes one frame on ports 3
and 4 and then holds `key_ready`, `window_ready` and `tail_ready` low on
every port for the remaining 100 us, while its requests, responses,
comparator, statistics and event ports are idle and ready. The records back
up, 21 frames a port are dropped at intake and 56 a port never reach the
manager.

    note  1027.500 us manager intake now: key valid 0x3f ready 0x00, window valid 0x3f ready 0x00, tail valid 0x3f ready 0x00; ...
    error 1028.000 us port_counters: port 0: 56 frames never reached the flow manager (2 more started while it was down), the port reports 21 intake drops; first frame 34 (port 0 #34, steady data)

### Inline unit

RELAY is high in the inline unit from power-up. The interface
specification (section 1.2) has it low until the host arms the watchdog,
which is not built yet.

## Observations that fail no check

- The manager often takes a frame's window and tail before its key while
  the key waits for the round robin (1,494 times in `line_rate`), and now and
  then a tail before its window (16 times in `generated_mixed`). The
  specification has the records of a port share one FIFO. The testbench hands
  them to the model in key, window, tail order.
- During a sweep pass the engine leaves its queued writes unissued until the
  pass ends (2.6 ms). Inserts made at 891 us reached the SRAM at 3,510 us in
  `short_tick`. Lookups merge the queued writes, so no result was wrong, but
  with back-to-back passes the SRAM lags the table, and the case stops the
  ticks before it compares the SRAMs.
- The insert result carries timestamp 0, where the model puts the written
  timestamp. The specification gives the timestamp only for a flow end, so
  it is not compared.
- The first register access queued behind a core reset reached the manager
  120 ns after its reset ended, and the first key of a port 0.9 to 1.7 us
  after the port came up (a key needs the frame's headers). No access falls
  in the first cycle after a reset.

## Planted faults and self-tests

`make faults` planted 14 faults in the expectations of `handshake_greeting`
and every run failed on the check named (14 passed, 0 failed, 112 s).
`make selftest` passed its 9 runs, 5 of them runs on a bad input that must
fail.

## Not run

The full set's `short_tick_wraps` (260 ticks, one wrap of `now`) needs about
0.7 s of simulated time, some 2.5 hours, and was not run. Several wraps are
out of reach at this speed, because every tick waits for a sweep pass of
32,768 buckets. A simulation parameter for `BUCKET_BITS` on `probe_top`
would shorten the pass.
