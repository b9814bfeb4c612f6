# Area study: where the logic sites go

Neither variant places. This study looked for cuts that keep each unit's
behaviour at its ports. It ran yosys only (`synth_ecp5 -nowidelut`, every
module kept whole, and single units alone) on the RTL of commit d080c75 with
the bank-front change of this work; no place and route was run for it.

## Figures

Sites are LUT4 + 2 x CCU2C + 6 x DPR16X4 from the yosys `stat` report. A
DPR16X4 takes four RAM LUTs and two RAMW LUTs. The packer gave 75,038 LUT4
sites for the tap plus 3,526 RAMW LUTs, so the count below is a fair stand-in
for the packer's.

| Variant | LUT4 | CCU2C | DPR16X4 | Sites | Cut to reach 67,000 (80 %) |
|---|---:|---:|---:|---:|---:|
| tap | 57,881 | 3,265 | 1,763 | 74,989 | 8,000 |
| inline | 64,415 | 4,529 | 1,865 | 84,663 | 17,700 |

Largest units, sites a copy (tap):

| Unit | Sites | Copies |
|---|---:|---:|
| port_sequencer | 2,440 | 6 |
| flow_engine_queue | 3,828 | 2 |
| flow_engine | 3,454 | 2 |
| bank_front | 3,355 | 2 |
| flow_registers | 2,884 | 1 |
| comparator_config | 1,992 | 1 |
| comparator_pipeline (128 DPR16X4 of match tables) | 1,015 | 8 |
| round_robin_merge of the classifier switch (264 bits, 6 inputs) | 1,624 | 1 |
| rx_port, crc64_xz and parser | 2,539 | 6 |
| inline_forward_queue (inline) | 1,000 | 6 |

## Candidate cuts

| Change | Tap | Inline | Basis | Risk |
|---|---:|---:|---|---|
| Comparator match tables in block RAM, a byte of the window addressing 256 entries (64 DP16KD) | about 6,000 | about 6,000 | estimate | high: commit path rewritten, block RAM clock-to-output in the match path |
| Write queue of the engine as a ring instead of a shifting queue | 2,000 to 2,800 | same | estimate from its sections (shift 1,602, merge 2,163 LUT4) | high: merge is on a critical path |
| Port counters in one shared counter memory | about 900 | about 900 | measured by removing them | medium: port interface changes |
| End FIFO of each bank front in block RAM | about 500 | about 500 | estimate | medium |
| Record stream of the sequencers removed from the inline variant | 0 | 630 | measured, full flow; sequencer suite passes | low |

The sequencer's cost is spread over many small blocks (ring slots 400,
helper functions 347, records 337, record stream 329, counters 244), with no
single wide multiplexer to remove. Savings measured on a unit alone shrank
in the full flow (the switches' pick logic: 820 alone, 63 to 240 in the
full design), so only full-flow figures count.

## Result

No cut within reach keeps both variants below 80 %: every item together
leaves the inline variant near 89 %. The tap would need the block-RAM match
tables, which change the comparator's commit path and timing, and the
inline variant also needs the forwarder reduced towards its 4,000-LUT
estimate. None of these changes was made.
