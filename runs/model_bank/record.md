# Bank pipeline model run

The model `murphi/bank_pipeline.m` steps the bank engine one `sram_clk` cycle per
rule: request register, read issue, slot scheduler with the write queue, write
bursts and the turnaround idle, SRAM with its write pipeline, read return,
merge, bucket buffers, pending table, execute stage with its response
register, sweep visits and the link reset. The core side sends requests,
takes responses, starts sweep passes and resets the link in any cycle.

## Command and result

The model was run again on the engine of commit dbe5e94, which adds the
check stage of words that arrive before their bucket is complete, the second
word of a write group entering the queue a cycle late, and sweep reads that
take only free slots.

```
make -C murphi BUILD=$PWD/build/murphi RUMUR="rumur --threads 4" \
    $PWD/build/murphi/bank_pipeline.pass
```

| Item | First engine | Engine of commit dbe5e94 |
|---|---|---|
| Tool | rumur 2025.02.02, 2 threads | rumur 2025.02.02, 4 threads |
| Result | `No error found.` | `No error found.` |
| States | 10,723,129 states, 35,406,423 rules fired | 19,217,711 states, 63,678,013 rules fired |
| Time | 207 s of checking, 3 min 37 s in all | 200 s of checking, 3 min 35 s in all |

With two threads on a loaded machine the same model took 409 s, past the
5-minute limit of `make model`, so the limit holds only with four threads or
more.

## Properties

| Property | Kind |
|---|---|
| undefined lane reached the compare | assertion at every load of a bucket image |
| bucket image differs from the table | assertion at every load: merged image equals the table after all earlier commits |
| parked image differs from the table | assertion at every insert load |
| parked image equals the bucket after every write | invariant |
| every parked entry has an owner | invariant: the core side holds the index, or its answer, insert or cancel is on the way, or a link reset not yet acted on will clear it |
| every index the core holds is parked | invariant |
| SRAM equals the table once the write queue is empty | invariant |
| result out of request order | assertion at every response transfer |
| response of an abandoned request | assertion at every response transfer |
| sweep done without a pass | assertion |
| read issued right after a write | assertion at every read slot |
| engine stalled with work waiting | assertion: never two cycles in a row with work waiting, no step taken and the response FIFO ready |

## What the model leaves out

The full sizes do not finish in 5 minutes: a first run with two buckets
allowed in every mode, a request queue of 2, read return of 2 cycles and an
operation queue of 3 had explored 28 million states after 297 s without
finishing. A liveness property ("the engine can always drain") doubled the
exploration time and its proof phase alone ran past the limit, so it was
replaced by the bounded-stall assertion above. The model is cut as follows.

| Item | RTL | Model |
|---|---|---|
| ways, words | 4 ways, 6 words of 4 lanes | 2 ways, 3 words (signature words use lane 0) |
| values | 32-bit signatures, 8-bit app and timestamp, θ register | 2 signatures, one application, timestamps mod 2, θ = 1 |
| buckets | 32,768 | 1, or 2 in the SPREAD mode |
| read return, write visibility, history | 4, 2, 6 cycles | 1, 2, 3 cycles (history = return + visibility kept) |
| write queue, burst | 16 words, burst of 8 | 4 words, burst of 2 |
| pending table, buffers, operation queue | 16, 3, 4 | 2, 2, 2 |
| request register | 2 | 1 |
| forced sweep visit | every 256 lookups | every 2 lookups |
| execute stage | load, check, choose, commit | check, choose, commit, emit |
| parity, initialization pass, SRAM reset, op codes 4 to 7 | modelled in the RTL | not modelled |

Three modes start from separate start states: COLLIDE (one bucket, two
signatures, link resets, no sweep), SWEEPS (one bucket, one signature, ticks
with sweep passes, link resets) and SPREAD (two buckets, one signature, no
link reset, response FIFO always ready). The queue-merge matches that the RTL
registers a cycle early, the registered bucket compares and the request
register are implementation steps with the same results and are not modelled.

## Counterexamples and planted faults

The model found no counterexample in the design as modelled. Two failures of
the first runs were faults of the model itself: a read of an undefined field
when a sweep start was popped before its fields were copied, and the ownership
invariant failing in the step between a core reset and the engine seeing it,
which the model now exempts until the engine has acted on the reset.

Each property was then seen to fail on a planted fault (one thread each, same
model otherwise). Each counterexample is a directed case of the unit
testbench, and the matching RTL fault is planted by `tests/unit/engine/plant.py`.

| Planted fault | Failure | Steps | Unit case |
|---|---|---|---|
| history one cycle short (H = 2) | undefined lane reached the compare | 24 | random traffic with backpressure, two inserts from parked images (`history_one_short`) |
| commit of the arrival cycle not merged | bucket image differs from the table | 20 | lookup then insert, same flow; random traffic (`no_same_cycle_snoop`) |
| queued writes not merged | bucket image differs from the table | 20 | lookup then insert, same flow (`no_queue_merge`) |
| parked images not updated by writes | parked image equals the bucket after every write | 18 | two inserts from parked images (`no_parked_update`) |
| link reset keeps the pending table | every parked entry has an owner | 12 | link reset with parked images (`link_reset_keeps_pending`) |
| link reset keeps the response register | response of an abandoned request | 14 | link reset with parked images, resets at each step of a lookup (`flush_keeps_response`) |
| insert executed ahead of a lookup waiting for data | result out of request order | 18 | every case compares responses in order |
| writes only in bursts | engine stalled with work waiting | 20 | back-to-back lookups, one bucket (`writes_only_in_bursts`) |
| no idle slot after a write | read issued right after a write | 19 | SRAM model contention check in two inserts from parked images (`no_turnaround_idle`) |

The counterexample traces are short: a lookup that misses and parks, its
insert, and a lookup of the same bucket whose reads overtake the insert's
queued writes (queue and same-cycle merge), or two misses of one bucket
followed by both inserts (parked image update).

## Rules the model settled

- The history of issued writes covers the read return latency plus the SRAM
  write visibility depth; one cycle less lets an unknown lane reach the
  compare.
- A commit in the cycle a word returns must reach that word, besides the
  queue and the history.
- The execute stage loads an operation only after the previous one has
  committed, so the loaded image has every earlier write.
- A link reset clears the pending table, the response register, the
  operation queue and the read return tags, and keeps the write queue.
- Queued writes go out whenever no read waits; bursts alone leave writes
  behind.
- A read never follows a write directly.
