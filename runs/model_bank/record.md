# Bank pipeline model run

The model `murphi/bank_pipeline.m` steps the bank engine one `sram_clk` cycle per
rule: request register, read issue, slot scheduler with the write queue, write
bursts and the turnaround idle, SRAM with its write pipeline, read return,
merge, bucket buffers, pending table, execute stage with its response
register, sweep visits and the link reset. The core side sends requests,
takes responses, starts sweep passes and resets the link in any cycle.

## Write order for the verdict budget, tree of commit db4ef0a

The model follows the engine changed on commit db4ef0a. Writes are held while
a lookup heads the request queue or reads and while a forced visit reads,
until the queue has no room for a group of two, and a full queue then writes
a burst. A lookup takes the read port from a free visit that has not issued
its last read, the visit's operation is marked void and leaves the queue
unexecuted, and the pass is rewound to the visit's bucket unless a sweep
start came in between. A lookup result leaves ahead of its flow ends. A new
invariant checks that a sweep pass in progress can still finish.

The model found no error, but the `make` target failed its 5-minute limit:
with three threads, the most this run could use, it had explored 16.5
million states when the limit stopped it. The same model, generated with
`--pack-state off` and a larger initial state set, finished in 465 s.

```
make -C murphi BUILD=$PWD/build/murphi RUMUR="rumur --threads 3" $PWD/build/murphi/bank_pipeline.pass
rumur --threads 3 --pack-state off --set-capacity 1073741824 --output build/murphi/fast.c murphi/bank_pipeline.m
cc -std=gnu11 -O2 -mcx16 -o build/murphi/fast build/murphi/fast.c -lpthread && build/murphi/fast
```

| Item | Engine of commit dbe5e94 | Write order, `make` target | Write order, without limit |
|---|---|---|---|
| Tool | rumur 2025.02.02, 4 threads | rumur 2025.02.02, 3 threads | rumur 2025.02.02, 3 threads, `--pack-state off` |
| Result | `No error found.` | stopped at 300 s (FAIL) | `No error found.` |
| States | 19,217,711 states, 63,678,013 rules fired | 16.5 million explored, 0.7 million queued | 28,547,849 states, 92,783,697 rules fired |
| Time | 200 s of checking | 300 s | 465 s of checking, 7 min 46 s in all |

The machine carried a load average of 14 to 21 on 15 cores during these
runs. The model has 48% more states than that of commit dbe5e94, and the
share of each change in that growth was not measured. The 5-minute limit is
missed until the model runs on four or more threads or is made smaller, and
neither was done here.

Three of the four new parts were seen to fail on a planted fault, one thread
each.

| Planted fault | Failure | Steps |
|---|---|---|
| operation of an abandoned visit never leaves the queue | engine stalled with work waiting | 11 |
| abandoned visit not marked void | engine stalled with work waiting | 11 |
| abandoned visit not rewound | every sweep pass can finish | 4 |
| full queue with a waiting lookup not written | no failure within 300 s on one thread | not found |

The last fault gave no counterexample within 300 s on one thread, so the
model does not show it. The engine unit suite catches the same fault
(`full_queue_not_written`).

## Command and result of commit dbe5e94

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
| every sweep pass can finish | invariant: a pass the core side has started has its visits, its last visit, its done response or a new sweep start ahead of it |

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
| write queue, burst | 26 words, burst of 8 from 25 words | 4 words, burst of 2 from 3 words |
| pending table, buffers, operation queue | 16, 3, 4 | 2, 2, 2 |
| request register | 2 | 1 |
| forced sweep visit | every 256 lookups | every 2 lookups |
| execute stage | load, check, choose, commit | check, choose, commit, emit |
| abandon of a visit | marks the buffer and rewinds the pass a cycle later | at once, with the same results |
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
- The operation of an abandoned visit must leave the queue unexecuted, and
  the pass must go back to the visit's bucket, or the pass never ends.
