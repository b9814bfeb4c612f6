# Message model of the port sequencers and bank fronts

## 1 Model

The model `murphi/flow_messages.m` describes the messages between the port
sequencers, the request switch, the bank fronts, the bank engine and the
comparator array of the split flow manager. It replaces the model of the
central manager under the same file name. The messages are lookup offers
through the request switch, ends on their own path into the front's end FIFO
(insert, release, port reset), answers in one register per port and front
(hit, parked, unclassified, inserted, reset done), comparator windows and
results, bank requests and responses with epochs, and flow ends. The model
contains the hand-over of an entry with its parked image, the owner check of
every end, the port reset with its generation, the bank reset with its epoch,
the core reset and a full table. A message that arrives where its receiver
does not expect it stops the run with an error.

A transfer between two units is one rule. A step that only its own unit can
see is taken at once when the next stage has room (a key into a free switch
register, an end into the end FIFO, a lookup into the request FIFO), and it
waits as a state of its own only when that stage is full. The window record
is taken with its key, and the window contents and the FCS are chosen where
the sequencer first reads them.

## 2 Size

The constants of the design run are listed below.

| Constant | Value | Reason |
|---|---|---|
| ports | 2 | port 0 sends two frames and port 1 one |
| bank fronts | 1 | a second front is a variant run |
| flows (hashes) | 2 | keys of one flow meet on two ports, and two flows fill the entries |
| in-progress entries | 2 | a key is taken only while an entry is free, so with one entry no key would ever wait |
| waiting keys | 1 | the third key of a flow finds the waiting keys full |
| pending images | 1 | the second parked miss finds the pending table full |
| applications | 1 | the front takes applications only from engine responses |
| end FIFO | 3 | below the worst case, so the end path is seen to refuse |
| request, response and comparator FIFOs | 1 each | |
| resets per run | one port reset, one bank reset, one core reset | |
| flow expiries per run | 1 | |

The sizes are small enough that every full condition of the units is
reached (an empty free list, full waiting keys, a full pending table, a full
end FIFO and full answer registers). The bank link goes down and comes up in
separate rules, so keys and answers meet a bank that is down. After a core reset the ports send no further frames, because the
units then stand where a run starts.

A reset can free a state that is otherwise stuck. The rule "no further
resets" lets a run give up its remaining resets at any point, so a state that
only a reset could free is reported as a deadlock.

## 3 Properties

The properties are listed below.

| Property | Kind |
|---|---|
| Every frame ends with exactly one verdict and one statistics count unless a reset dropped it | invariant when the system is idle, and an error on a second verdict or count |
| Nothing is left when the system is idle (no entry, waiting key or parked image) | invariant |
| Every parked image has exactly one holder (parked result of the current epoch, front entry, insert or cancel on its way), and a free image has none | invariant |
| Every frame that waits for its answer has exactly one key on its way (switch register, waiting key, entry in its lookup phase, or answer) | invariant |
| Every owner frame holds its parked entry unless a bank reset ended it, and every parked entry of a current owner belongs to a frame that classifies or whose answer or end is on its way | invariants |
| Every insert end is answered exactly once | invariant |
| One in-progress entry per flow, and waiting keys wait on a live entry | invariants |
| A hit carries the application of the last insert of the current epoch, and a miss is never given while the flow is in the table | error where the front decides the answer |
| No insert finds its flow already in the table, and no insert or cancel finds its image free | error in the engine |
| Every answer, result and response is expected by its receiver, and no answer of an older generation arrives after reset done | error at the receiver |
| No deadlock | stuttering deadlock detection, with the "no further resets" rule and a restart at the end of a run |
| Every state can reach the end of a run | liveness, in a variant run (`REACH_END=1`) |
| 23 scenarios are reached, among them a key refused with the entries full, a key refused with the waiting keys full, an end arriving while keys are refused, a full end FIFO, a hand-over, an owner mismatch, a stale key, an orphaned lookup, a lost insert and a key at a bank that is down | cover properties, each of which fails the run when not hit (two more covers of the sweep count only in the sweep variant) |

## 4 Runs

The design run uses the committed constants through `murphi/Makefile`, with
the default thread count of rumur (15 on this machine, shared with other
work at a load average of about 15).

```
make -C murphi ../build/murphi/flow_messages.pass
```

```
	* The size of each state is 339 bits (rounded up to 43 bytes).
	No error found.
	2562303 states, 15441266 rules fired in 26s.
```

The make target took 89 s, of which the model check took 26 s and the
generation and compilation of the checker the rest. In a later `make model`,
after the bank pipeline model, the same check took 32 s. A run on three threads
(`THREADS=3 runs/model_messages/run_variants.sh design_check`) took 94 s for
the same 2,562,303 states. Every cover property was hit in the design run.

Other sizes were run with `runs/model_messages/run_variants.sh NAME
CONSTANT=VALUE ...`, one thread each, three at a time, on the committed model.
A run is decided when it explores every state. A cover that a smaller size
cannot reach fails such a run, and the table names those covers.

| Variant | Constants | States | Time | Result |
|---|---|---|---|---|
| liveness | `REACH_END=1` | 2,562,303 | 336 s | No error found, liveness proved |
| two applications | `APP_COUNT=2` | 4,878,565 | 420 s | No error found |
| two pending images | `PENDING_COUNT=2` | 3,749,177 | 370 s | no error, the cover of a full pending table not hit |
| two waiting keys | `WAIT_COUNT=2` | 2,665,313 | 232 s | no error, the cover of full waiting keys not hit |
| deeper links | request, response and comparator FIFOs of 2 | 2,985,984 | 263 s | no error, the cover of a cancel waiting for the request path not hit |
| sweep | `SWEEPS=1 EXPIRIES=0 CORE_RESETS=0` | 5,358,295 | 457 s | no error, the cover of a flow end not hit |
| two fronts | `BANK_COUNT=2 HASH_COUNT=1 BANK_RESETS=0 CORE_RESETS=0 EXPIRIES=0` | 943,090 | 104 s | no error, ten covers of bank resets, full tables and owner mismatches not hit |
| two fronts with a bank reset | `BANK_COUNT=2 HASH_COUNT=1 CORE_RESETS=0 EXPIRIES=0` | over 5.3 M | 600 s | time-out, undecided |
| three frames on port 0, two on port 1 | `FRAME_COUNT=3` | over 6.6 M | 600 s | time-out, undecided |
| end FIFO claim | `END_CLAIM=1 PENDING_COUNT=2` | 615,341 | 57 s | invariant fails (section 5.3) |

The two time-outs are not passes. The two-front runs have one flow in each
bank, so they check the port reset with two reset done answers and the
steering of keys and ends by bank, but not full tables in two banks at once.

## 5 Counterexamples and rules decided

### 5.1 Walk left behind by a port reset

The first run with two entries stopped on "every frame ends with one verdict
and one count, and nothing is left". Port 1 sent frame A of flow X, which took
an entry. Port 0 sent frame B of flow X, which waited on it. A parked, matched
and was inserted, and the insert result answered A and began answering the
waiting keys. Port 0 was reset before B's hit was given, and the reset scan
dropped B. The entry stayed in its walk with no key left to answer, and was
never freed. The port reset rules (the specification, section 5.7) drop the
port's waiting keys without saying what becomes of an entry whose walk had
only those keys left. The model now frees such an entry in the scan (fault
15 restores the defect).

### 5.2 No key waits while every entry is in use

With one entry the planted faults of the waiting keys (9, 11, 12) were not
found, because no key ever waited. The front's `key_ready` is low whenever
the free list is empty, also for a key whose flow is already in progress and
which would need no entry. This is safe (the model with two entries shows no
deadlock), but such a key waits in the switch register for any entry to be
freed. The model uses two entries, and a cover requires a waiting key.

### 5.3 End FIFO sizing

The end FIFO of 64 is sized for one end per entry and one port reset end per
port (the specification, section 5.4). The variant `END_CLAIM=1
PENDING_COUNT=2` breaks that count in 18 steps. Frame A parks on entry 1, and its empty window sends a release that
waits in the end FIFO. The bank goes down and comes up. Frame C of the same
flow parks on entry 1 again and frame B of another flow on entry 0, and both
release. Three frame ends then wait for two entries. Ends of owners whose
entries a bank reset ended come on top of one end per entry, up to one per
pending image for each bank reset within one drain of the FIFO. The ready of
the end path (`!end_fifo_full`) keeps this safe, and the design run, whose end
FIFO of 3 is below the worst case, reaches a full end FIFO without deadlock.
Each frame end in the FIFO belongs to an entry that held a parked image when
the end was sent, so with 16 pending images a bank and one reset end per port
a FIFO of 64 holds the ends of two bank resets within one drain
(16 × 3 + 6 = 54), but not of three (70).

### 5.4 Rules decided where the unit rules allowed more than one reading

The rules below were chosen in the model. Each chosen rule passes in the
design run, and each planted alternative named with it fails.

| Unit rule | Decision | Alternative that fails |
|---|---|---|
| Port reset of a parked or matched entry, "cancelled and handed over or freed like a release" (the specification, section 5.7) | The image passes to the first waiting key without a cancel. A cancel is sent only when no key waits, and a key that arrives before the cancel leaves gets a new lookup | fault 6, cancel and hand-over both (image with two holders) |
| Port reset of an entry in its hit walk | The port's waiting keys are dropped, and the entry is freed when no key is left | fault 15 (section 5.1) |
| Responses and the request path | The response path never waits for the request path. A lookup for the next owner, or a cancel after an orphan's parked result, waits in its entry until the request register is free | fault 5, deadlock with the engine's full response FIFO |
| Bank down with a hand-over whose parked answer has not left | The new owner counts as a key whose lookup is outstanding and is answered unclassified | fault 7, owners left without an answer |
| Bank down with an entry in its hit walk | The walk goes on and answers its keys hit, because the hit was decided before the reset | not run (the other reading answers those keys unclassified) |
| Bank down with an insert outstanding | The owner is answered `inserted` with created 0 and application 0, then the entry ends unclassified | not planted here (fault 4 plants the missing answer for an owner mismatch) |
| Insert outstanding of a port that is reset | No `inserted` answer, because the sender's generation is gone, although section 5.4 of the specification answers every insert end once | not planted |
| Port reset of an entry whose lookup has not left the front | The lookup is dropped and the entry ends unclassified. An owner whose unclassified or lost-insert answer is still due is dropped without it | not planted |
| Key at a bank that is down | Answered unclassified at once, also when an entry of its flow is in its walk | not planted |
| Pending offers of dropped frames at a port reset | The sequencer withdraws a pending lookup or end offer of a frame it drops, and ends already in the end FIFO are taken before the reset end | not planted |
| Sweep start while the bank is down | Counted as finished at once and not sent | not planted |

### 5.5 Scenarios for tests

Each counterexample and decided rule above gives a scenario for the unit
suites and the testbench. The scenarios are listed below.

| Scenario | Expected |
|---|---|
| A of flow X owns an entry and B of X waits on it. A's insert result answers A, and B's port goes down before B's hit is given | B gets no answer, the entry is freed, and reset done follows |
| Every entry of a front is in use when a key of a flow in progress arrives | the key stays in the switch register until an entry is freed, and then waits on its flow's entry |
| A parks and releases while the front's end FIFO is held, the bank goes down and up, and two new frames park and release | three frame ends wait for two entries, A's fails the owner check, and the others release |
| A owns an entry, B of the same flow waits, and C is refused with the waiting keys full. A releases | A's release reaches the front past C, the entry passes to B with the same tag, and then C is taken |
| A parks and releases with its cancel queued, D's lookup returns pending table full while E waits on D's entry, and the engine's response FIFO is full | the front takes D's result and answers D unclassified, E's lookup waits in its entry, and the engine drains |
| A parks and is in the comparator when its port goes down, once with a key of its flow waiting and once without | one cancel without a waiting key, and none with one, whose key gets the entry parked |
| A releases, the entry passes to B, and the bank goes down before B's parked answer leaves | B is answered unclassified |
| A's insert request is queued when the bank goes down | A gets `inserted` with created 0 and application 0, and the keys of the flow are answered unclassified |
| A's insert end waits in the end FIFO when the bank goes down | the end fails the owner check and A gets `inserted` with created 0 |
| A key waits in the switch register when its port goes down, and reaches the front after the reset end | the key is discarded as stale without an answer |

The offer link's one-cycle `taken` is not modelled. Withdrawing an offer at a
port reset is only safe if the sequencer drops valid for the offer and does
not load the reset end into the same register in the cycle the switch may
take the old data, because the `taken` of the next cycle would then be read
as the transfer of the reset end.

## 6 Planted faults

Each fault below was planted once with `run_variants.sh fault_N FAULT=N`, and
the checker stopped on the property shown. The trace lists the main rules
fired after the start state.

| Fault | Found by | States | Trace |
|---|---|---|---|
| 1 an end waits behind a refused key (one path for both) | deadlock | 105,701 | A owns an entry, B of the same flow waits, C is refused (waiting keys full), A parks and releases, no further resets |
| 2 no generation check on keys | answer of an older generation after reset done | 8,598 | key in the switch register, port reset, reset done, bank down, key answered unclassified with the old generation |
| 3 no owner check on ends | every owner frame holds its parked entry | 124,413 | A parks and releases, bank down and up, B parks on the same entry, A's release frees B's entry |
| 4 no `inserted` answer after an owner mismatch | every insert is answered exactly once | 14,987 | A matches and sends an insert, bank down, the insert end fails the owner check |
| 5 the response path waits for the request path | deadlock | 320,353 | A parks and releases (cancel queued), D finds the pending table full while E waits on D's entry, no further resets |
| 6 cancel and hand-over both at a port reset | every parked image has exactly one holder | 8,339 | A parks, port reset, the scan cancels the image twice |
| 7 bank down leaves lookup owners unanswered | every frame that waits for an answer has exactly one key on its way | 65 | key taken into an entry, bank down |
| 8 keys taken before reset done | every frame that waits for an answer has exactly one key on its way | 133 | port reset, key of the new generation discarded as stale |
| 9 port reset keeps the port's waiting keys | answer of an older generation after reset done | 70,358 | B waits on A's entry, port reset, bank down, B answered unclassified with the old generation |
| 10 no epoch check on responses | unexpected lookup result | 681 | lookup served, bank down, old result taken |
| 11 waiting key answered at the insert end | hit contradicts the inserted application | 24,938 | B waits on A's entry, A matches, the insert end answers B before the insert |
| 12 hand-over with a new lookup | every parked image has exactly one holder | 7,960 | B waits on A's entry, A parks and releases, the image is left in the engine |
| 13 port reset frees an entry whose lookup is outstanding | unexpected lookup result | 3,959 | lookup served, port reset, scan frees the entry, result arrives |
| 14 engine serves a request taken before its FIFO reset | unexpected lookup result | 714 | key taken, core reset, the engine answers the old lookup |
| 15 walk left behind by a port reset | every frame ends with one verdict and one count, and nothing is left | 758,071 | section 5.1 |
| 16 bank down keeps cancels of the older epoch | every parked image has exactly one holder | 29,478 | A's lookup loses its owner to a port reset, its parked result queues a cancel behind B's lookup, bank down keeps the cancel |

Fault 1 is the case of a refused key that holds back the end which would
free its front. Faults 1 and 5 were found only after the "no further resets"
rule was added, because before it a pending reset could always free the stuck
state. The liveness property was seen to fail on fault 5 with deadlock detection
switched off (`RUMUR_FLAGS="--deadlock-detection off" run_variants.sh
fault_5_reach_end FAULT=5 REACH_END=1`, 2,562,303 states, 330 s, "liveness
property violated"), and the two-front variant shows that a cover which is
not hit fails the run.

## 7 Model faults met while writing the model

The first complete model (window and tail as separate records, an end
register in each sequencer, core resets followed by traffic) did not finish
in 300 s on three threads (over 8 M states). The size was brought down by
taking the window with its key, by moving keys, ends, lookups and cancels at
once when the next stage has room, by stopping traffic at a core reset, by
leaving out the bank-initializing result (the front treats it as a full
pending table) and by one application. The invariants first took two thirds
of the checking time, and were rewritten as expressions that count holders
only for frames that wait.

## 8 Not checked

- The design run has one bank front. Two fronts were decided only with one
  flow a bank and without bank resets.
- The sweep and tick control are a variant run, without flow expiries.
- Keys marked no lookup, the verdict, statistics, flow-start and sample
  offers and their merges are not modelled, because the merges take every
  offer. The created flag is checked only in the engine.
- Transfers are atomic. The one-cycle `taken` of the offer links, the
  latencies of the units and the priorities of the front's request
  register are not modelled.
- The reset scan of a front is one step, so responses that arrive while a
  scan of several cycles is half done are not covered.
- Sequence numbers do not wrap within a run, so comparator tags of one ring
  slot never alias, and generations and epochs do not wrap (one reset of each
  kind a run).
- Port counters, the intake drop count and the values of `now` and θ are not
  modelled.
- The front's waiting-key walks run side by side, one per entry, so the rule
  that a stalled walk must not hold back answers to other ports is assumed.
