# Out-of-context timing of comparator_array

## 1 Method

The comparator array is synthesized alone and placed and routed out of
context on the LFE5U-85F, speed grade 7, CABGA554, with a 133 MHz target on
`core_clk` (7.52 ns). The unit runs at 100 MHz in the device, so the target
leaves 2.5 ns of the 10 ns period for the full-chip placement. Every run uses the commands below,
which `run.sh` in this folder wraps (`run.sh SLOTS SEED 133 NAME PLACER`).

```
TMPDIR=/tmp yosys -p "read_verilog rtl/reset_sync.v rtl/comparator_array.v rtl/comparator_config.v \
    rtl/comparator_pipeline.v rtl/comparator_slot_ram.v runs/ooc_comparator/comparator_array_ooc.v;
    chparam -set SLOTS 64 comparator_array_ooc;
    synth_ecp5 -top comparator_array_ooc -nowidelut -json comparator_array.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
    --json comparator_array.json --freq 133 --seed 1 --placer heap --threads 1 \
    --timing-allow-fail --report report.json --sdf routed.sdf
python3 runs/ooc_comparator/sdf_slack.py routed.sdf 7.52 1.0
python3 runs/ooc_comparator/sdf_slack.py routed.sdf 7.52 100 --from RESETS
```

From run 11 on, `comparator_array_ooc.v` puts a reset bridge (`reset_sync`) in
front of `core_reset`, as `reset_control` does in the device, so the paths
from the core reset are timed. The last command lists every endpoint reached
from the bridge and the local reset copies. `BUILD` and `RTL_DIRECTORY`
override the output and source folders.

nextpnr prints only the worst path. `sdf_slack.py` reads the routed SDF,
recomputes the arrival time of every register and RAM input at the maximum
corner and lists the endpoints within 1 ns of the period, grouped by
register name. Its worst slack agrees with the nextpnr report to 0.01 ns.
Ports are not timed out of context. Every output of the unit leaves a
register (window_ready through an inverter), and every input reaches a
register through at most the address decode of the bus request.

## 2 Runs

The runs that decided something are listed below. Logic and all LUT4 are the
nextpnr counts before packing; all LUT4 includes the four storage LUTs and
two write LUTs of each TRELLIS_DPR16X4.

| Run | Change | SLOTS | Placer, seed | Logic LUT4 | All LUT4 | FF | DPR16X4 | DP16KD | Fmax (MHz) |
|---|---|---|---|---|---|---|---|---|---|
| 1 | first build | 64 | static, 1 | 5,523 | 11,755 | 7,264 | 1,024 | 4 | 91.69 |
| 2 | RAM banks with registered outputs, write address and enables per group | 64 | static, 1 | 5,767 | 11,999 | 7,543 | 1,024 | 4 | 136.05 |
| 3 | staging words in LUT RAM, bank select registered | 64 | static, 1 | 4,246 | 10,516 | 7,075 | 1,032 | 4 | 139.33 |
| 4 | bus request decoded into registers | 64 | static, 1 | 4,222 | 10,492 | 7,121 | 1,032 | 4 | 138.20 |
| 5 | slot range checks registered | 64 | static, 1 | not kept | not kept | not kept | 1,032 | 4 | 139.10 |
| 6 | busy, commit start and application bus registered | 64 | static, 1 | not kept | not kept | 7,161 | 1,032 | 4 | 135.59 |
| 7 | no collision bypass on the slot RAM | 64 | static, 1 to 3 | 4,028 | 10,298 | 7,076 | 1,032 | 4 | no result |
| 7 | same netlist | 64 | heap, 1 and 2 | 4,028 | 10,298 | 7,076 | 1,032 | 4 | 137.67, 137.93 |
| 8 | staging write port, commit area and live bits registered | 64 | heap, 1 and 2 | 3,992 | 10,262 | 7,117 | 1,032 | 4 | 130.87, 142.98 |
| 8 | same source | 70 | heap, 1 | 4,243 | 11,309 | 7,608 | 1,160 | 5 | 131.60 |
| 9 | area lookups over two clocks, one-hot area switch | 64 | heap, 1 and 2 | 4,107 | 10,369 | 7,195 | 1,032 | 4 | 143.10, 150.76 |
| 9 | same source | 70 | heap, 1 | 4,219 | 11,277 | 7,694 | 1,160 | 5 | 140.41 |
| 10 | staging clear counter, staging read registered | 64 | heap, 1 and 2 | 4,116 | 10,384 | 7,201 | 1,032 | 4 | 155.67, 155.23 |
| 10 | same source | 70 | heap, 1 | 4,199 | 11,263 | 7,700 | 1,160 | 5 | 148.28 |
| 11 | run 10 source behind a reset bridge | 64 | heap, 1 to 4 | 4,116 | 10,384 | 7,201 | 1,032 | 4 | 155.09, 152.70, 151.93, 142.53 |
| 11 | same source | 70 | heap, 1 and 2 | 4,199 | 11,263 | 7,700 | 1,160 | 5 | 143.78, 148.90 |
| 12 | local reset copies, no reset on data and decoded enables | 64 | heap, 1 to 4 | 4,106 | 10,368 | 7,204 | 1,032 | 4 | 150.94, 141.48, 142.73, 155.86 |
| 12 | same source | 70 | heap, 1 and 2 | 4,217 | 11,275 | 7,703 | 1,160 | 5 | 155.33, 138.60 |

## 3 Causes and fixes

Run 1 missed by 3.4 ns. The block RAM output of the slot configuration RAM
has a clock-to-output time of 5.05 ns, and the path went on through the
multiplexer that yosys built across the four RAM blocks to the bus read
register.

```
clk-to-q  5.05  5.05 Source config_unit.slot_ram.0.0.DOB8
routing   2.47  7.52 Net config_unit.slot_ram.0.0_DOB8[1] (78,70) -> (63,50)
routing   2.20  9.93 Net config_unit.ram_read_data[8] (63,50) -> (83,64)
Max frequency for clock 'core_clk': 91.69 MHz (FAIL at 133.00 MHz)
```

The RAM was split by hand into banks of 512 words, each with a register on
its output, and the bank select moved behind those registers (run 2), then
behind one more register (run 3). The table write address and enable were
given copies per group (one address and four enables per group of 64
tables), so that no copy drives more than 64 table cells. Each of the 256
table write data bits drives one table per group (16 or 18).

Runs 2 to 6 each ended on the register bus: the pattern and mask staging
words were read through two 16:1 multiplexers of 32 bits and the commit
logic decoded the bus address combinationally. The staging words moved into
a 16 x 32 LUT RAM (about 1,500 logic LUTs fewer), the request is decoded into
registers in its first clock, and the range checks, the busy flag and the
commit start became registers.

Run 6 showed a LUT between every block RAM output and its output register.

```
clk-to-q  5.05  5.05 Source config_unit.slot_ram.banks[2].memory.0.0.DOB9
routing   2.00  7.05 Net config_unit.slot_ram.banks[2].memory.0.0_DOB9[1] (84,70) -> (84,51)
logic     0.21  7.25 Source config_unit.slot_ram.banks[2].memory_output_LUT4_Z_2.F
```

It was the read-during-write bypass that yosys adds to keep old-data
semantics on an address collision. The unit never uses the data of a read
that collides with a write, so the memory carries `no_rw_check` and the
bypass is gone (48 LUTs and 83 flip-flops for one bank synthesized alone).

The static placer did not legalize the run 7 netlist. Three seeds still
reported `overlap: ... RAM=50.0%` after more than 13 minutes and were
stopped. From run 7 on the heap placer is used, with one thread a run.

Run 8 failed on seed 1 for 64 slots and on seed 1 for 70 slots. Both paths
looked a slot's active-area bit up with a 64:1 or 70:1 multiplexer and
crossed the die, because the configuration logic is spread between the
pipelines it writes.

```
routing   3.15  3.61 Net config_unit.request_commit_LUT4_D_Z[0] (55,25) -> (10,29)
...       (five LUT levels of the area multiplexer)
setup     0.00  7.60 Source config_unit.ram_read_address_TRELLIS_FF_Q.DI
Max frequency for clock 'core_clk': 131.60 MHz (FAIL at 133.00 MHz)
   -0.07 ns    68  config_unit.active_area
```

Run 9 looks the areas up over two clocks (sixteen slots in the first), one
clock ahead of use: the group's four areas in a new one-clock select state
before each group read, the commit area while the commit request is decoded,
and the readback area continuously. The area flip uses a one-hot select
register per slot instead of decoding the slot number into 70 clock
enables. Run 10 drives the staging clear from its own counter and reads the
staging words for the bus one clock later.

In run 10 the worst path of both slot counts is the block RAM clock-to-output
time into the register beside it. The next group has 1.76 ns of slack with
64 slots and 0.90 ns with 70 slots.

```
SLOTS 64, seed 1
clk-to-q  5.05  5.05 Source config_unit.slot_ram.banks[3].memory.0.0.DOB3
setup     0.00  6.42 Source config_unit.slot_ram.banks[3].output_register_TRELLIS_FF_Q_21.M
Max frequency for clock 'core_clk': 155.67 MHz (PASS at 133.00 MHz)
    1.10 ns   129  config_unit.slot_ram.banks.output_register
    1.76 ns    12  config_unit.table_write_data

SLOTS 70, seed 1
clk-to-q  5.05  5.05 Source config_unit.slot_ram.banks[4].memory.0.0.DOB13
setup     0.00  6.74 Source config_unit.slot_ram.banks[4].output_register_TRELLIS_FF_Q_31.M
Max frequency for clock 'core_clk': 148.28 MHz (PASS at 133.00 MHz)
    0.78 ns   162  config_unit.slot_ram.banks.output_register
    0.90 ns     5  config_unit.readback_part
    1.61 ns    22  config_unit.table_write_data
    1.66 ns     7  pipes.pipeline.lowest_application
```

## 4 Local resets

In the first place and route of the full tap, `core_clk` reached 59 MHz.
Every failing path started at a synchronous reset register and spent most of
its delay in routing, because one net reached every control register of each
unit. In the array the core reset drove 302 asynchronous reset pins, among
them the tag pipeline, the 64 switch selects, the 64 table write enables,
the application loads and the bus read data.

The array now takes three registered copies of the core reset: one for the
valid pipeline and, inside `comparator_config`, one for the loader and one
for the register side. A copy is set asynchronously by the core reset and
cleared on the next clock, and all three are one register deep, so the
pipeline and the loader leave reset on the same edge. The copies carry
`keep`, because synthesis would otherwise merge them. Data registers lost
their reset: the tag pipeline, the bus read data and word counters, and the
loader's step, commit slot and commit area. The switch selects, table write
enables and application loads are decoded every clock from the loader state,
so they lost theirs too. A select already set when a reset arrives completes
its switch to the fully written area, which the specification allows. A
table write or application load left over from a reset is overwritten by the
rebuild that follows every reset before a window enters. The copies and
their loads are listed below (yosys, asynchronous reset pins, 64 slots).

| Copy             | Loads | Registers                                                    |
|------------------|------:|--------------------------------------------------------------|
| `pipeline_reset` |     7 | valid pipeline                                               |
| `loader_reset`   |    53 | loader state, busy, rebuild, group, hold, commit count, RAM write enable, capture valid |
| `register_reset` |    30 | staging control, readback slot, staging clear and write, bus state and ready |

The register counts of the array are listed below (yosys `synth_ecp5
-nowidelut`).

| SLOTS | Netlist | LUT4  | Flip-flops | Asynchronous reset | Synchronous set or reset | No reset |
|------:|---------|------:|-----------:|-------------------:|-------------------------:|---------:|
|    64 | before  | 4,116 |      7,201 |                302 |                      109 |    6,790 |
|    64 | after   | 4,106 |      7,204 |                 93 |                      117 |    6,994 |
|    70 | before  | 4,199 |      7,700 |                314 |                      126 |    7,260 |
|    70 | after   | 4,217 |      7,703 |                 94 |                      134 |    7,475 |

After run 12 the port widths of `comparator_config` were written out in
`SLOTS` and `commit_part` was declared ahead of its first use, so that Icarus
Verilog elaborates the module. The change is in declarations only. yosys maps
that source to 4,097 LUT4 at 64 slots and 4,211 at 70 slots, with the same
flip-flops and reset classes, and it was not placed.

The endpoints reached from the core reset fell from 303 to 94 at 64 slots and
from 315 to 95 at 70 slots, and the worst of them gained about 1 ns of slack.

```
SLOTS 64, seed 1, run 11
endpoints below 100.00 ns slack at 7.52 ns: 303
    2.74 ns    48  array.stage_tag
                 array.stage_tag <- array.config_unit.core_reset

SLOTS 64, seed 1, run 12
endpoints below 100.00 ns slack at 7.52 ns: 94
    4.18 ns    33  array.config_unit.readback_slot
                 array.config_unit.readback_slot <- array.config_unit.loader_reset
```

The bridge's output register is named after the first net it drives
(`array.config_unit.core_reset`). The worst path of runs 11 and 12 is still
the block RAM clock-to-output time into the register beside it, and its
routing decides the result (2.02 ns on seed 2 of run 12, 1.40 ns on seed 1 of
run 11). The spread between seeds, 139 to 156 MHz in both runs, is larger
than the change between them, and every run meets 133 MHz at both slot
counts. The block RAM output register (`REGMODE_B = "OUTREG"`) would take
that routing away, but yosys maps the slot RAM without it, so it would need
the DP16KD instantiated by hand.

```
SLOTS 64, seed 2, run 12
clk-to-q  5.05  5.05 Source array.config_unit.slot_ram.banks[3].memory.0.0.DOB12
routing   2.02  7.07 Net array.config_unit.slot_ram.banks[3].memory_output[30] (44,22) -> (44,5)
Max frequency for clock 'core_clk': 141.48 MHz (PASS at 133.00 MHz)
    0.45 ns    43  array.config_unit.slot_ram.banks.output_register
```

The static placer was tried once more on the run 11 netlist. After 2,500
iterations (about 8 minutes) it still reported `RAM=50.0%` overlap and was
stopped, so runs 11 and 12 use the heap placer like runs 7 to 10.

## 5 Before and after

The first and the final build compare as follows (SLOTS = 64, seed 1).

| Item | Run 1 | Run 10 |
|---|---|---|
| Fmax | 91.69 MHz | 155.67 MHz |
| Worst path | block RAM output through bank select to bus read data | block RAM output to its own register |
| Endpoints with negative slack | 900 to 1,500 (histogram) | 0 |
| Logic LUT4 | 5,523 | 4,116 |
| All LUT4 | 11,755 | 10,384 |
| Flip-flops | 7,264 | 7,201 |
| TRELLIS_DPR16X4 | 1,024 | 1,032 |
| DP16KD | 4 | 4 |

## 6 Open points

The match path itself (window copy, table read, reductions, encoder and
arbiter) never set the worst path. Its lowest slack over runs 7 to 10 was
0.69 ns, on the application multiplexer of a pipeline. Results depend on the
seed by up to 12 MHz, so the full-chip build has to be checked on its own.
The run 10 builds were stopped twice from outside this work before they
finished and were repeated. No hold check was made beyond the nextpnr
report, and the results are out-of-context only.
