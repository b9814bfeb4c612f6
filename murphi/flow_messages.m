-- ============================================================================
-- flow_messages.m  Port sequencer, bank front and engine messages
-- ============================================================================

-- FAULT plants one protocol defect to show that a property catches it:
--   0  none (the design)
--   1  an end waits behind a key that its front refuses (one path for both)
--   2  the front takes keys without the generation check
--   3  the front takes ends without the owner check
--   4  an insert end that fails the owner check gets no inserted answer
--   5  a lookup result that hands its entry to a waiting key waits until the
--      request path can take that key's lookup
--   6  a port reset cancels a parked image and also hands it over
--   7  a bank reset ends entries whose lookup is outstanding without an
--      answer to the owner
--   8  the sequencer takes keys before every reset done has come back
--   9  a port reset keeps the port's waiting keys
--  10  responses are taken without the epoch check
--  11  a waiting key is answered hit when the insert end is taken, before
--      the insert result
--  12  a release hands the entry over with a new lookup and leaves the
--      parked image in the engine
--  13  a port reset frees an entry whose lookup is outstanding
--  14  the engine serves a request taken before its request FIFO reset
--  15  a port reset that removes the last waiting keys of a walk leaves
--      the entry in its walk
--  16  a bank reset keeps the cancels of images of the older epoch

const
  PORT_COUNT     : 2;
  FRAME_COUNT    : 2;
  BANK_COUNT     : 1;
  HASH_COUNT     : 2;
  ENTRY_COUNT    : 2;
  WAIT_COUNT     : 1;
  PENDING_COUNT  : 1;
  APP_COUNT      : 1;
  GEN_COUNT      : 4;
  EPOCH_COUNT    : 4;
  END_DEPTH      : 3;
  REQUEST_DEPTH  : 1;
  RESPONSE_DEPTH : 1;
  COMPARE_DEPTH  : 1;
  PORT_RESETS    : 1;
  BANK_RESETS    : 1;
  CORE_RESETS    : 1;
  EXPIRIES       : 1;
  SWEEPS         : 0;
  REACH_END      : 0;
  END_CLAIM      : 0;
  FAULT          : 0;

type
  port_t      : 0..PORT_COUNT-1;
  frame_t     : 0..FRAME_COUNT-1;
  frame_index : 0..FRAME_COUNT;
  record_t    : 0..2*FRAME_COUNT;
  bank_t      : 0..BANK_COUNT-1;
  hash_t      : scalarset(HASH_COUNT);
  entry_t     : scalarset(ENTRY_COUNT);
  pending_t   : 0..PENDING_COUNT-1;
  wait_t      : 0..WAIT_COUNT-1;
  wait_index  : 0..WAIT_COUNT;
  end_t       : 0..END_DEPTH-1;
  app_t       : 0..APP_COUNT;
  gen_t       : 0..GEN_COUNT-1;
  epoch_t     : 0..EPOCH_COUNT-1;
  count_t     : 0..15;

  verdict_t   : enum { None, Hit, Miss, Unclassified };
  step_t      : enum { Unsent, Offer, Asked, Owner, Comparing, Matched, EndDue,
                       InsertWait, Finished, Dropped };
  end_kind    : enum { EndInsert, EndRelease, EndReset };
  answer_kind : enum { AnswerHit, AnswerParked, AnswerUnclassified, AnswerInserted,
                       AnswerResetDone };
  entry_state : enum { Free, LookupDue, LookupSent, Failed, HandOver, Parked,
                       InsertSent, InsertLost, CancelDue, Walk };
  op_t        : enum { Lookup, Insert, Cancel, SweepStart };
  kind_t      : enum { LookupResult, InsertResult, FlowEnd, SweepDone };
  outcome_t   : enum { OutcomeHit, OutcomeParked, OutcomeFull };

  -- sequencer view of a frame, with ghost fields for the properties
  frame_r : record
    hash    : hash_t;
    bank    : bank_t;
    step    : step_t;
    tag     : entry_t;
    app     : app_t;
    insert  : boolean;
    verdict : verdict_t;
    counted : boolean;
    lost    : boolean;
  end;

  port_r : record
    taken      : record_t;
    gen        : gen_t;
    frames     : array [frame_t] of frame_r;
    reset_due  : array [bank_t] of boolean;
    reset_wait : array [bank_t] of boolean;
    restarting : boolean;
    compares   : 0..COMPARE_DEPTH;
  end;

  key_r : record
    valid : boolean;
    port  : port_t;
    gen   : gen_t;
    seq   : frame_t;
    hash  : hash_t;
  end;

  end_r : record
    kind : end_kind;
    gen  : gen_t;
    port : port_t;
    seq  : frame_t;
    tag  : entry_t;
    app  : app_t;
  end;

  compare_r : record
    port : port_t;
    seq  : frame_t;
  end;

  answer_r : record
    valid   : boolean;
    kind    : answer_kind;
    gen     : gen_t;
    seq     : frame_t;
    tag     : entry_t;
    app     : app_t;
    created : boolean;
  end;

  entry_r : record
    state   : entry_state;
    hash    : hash_t;
    owned   : boolean;
    port    : port_t;
    gen     : gen_t;
    seq     : frame_t;
    pending : pending_t;
    app     : app_t;
  end;

  wait_r : record
    entry : entry_t;
    port  : port_t;
    gen   : gen_t;
    seq   : frame_t;
  end;

  front_r : record
    epoch      : epoch_t;
    down       : boolean;
    gens       : array [port_t] of gen_t;
    entries    : array [entry_t] of entry_r;
    waits      : array [wait_t] of wait_r;
    wait_count : wait_index;
    ends       : array [end_t] of end_r;
    end_count  : 0..END_DEPTH;
    answers    : array [port_t] of answer_r;
    sweep_due  : boolean;
    sweep_out  : boolean;
  end;

  request_r : record
    op      : op_t;
    epoch   : epoch_t;
    tag     : entry_t;
    pending : pending_t;
    hash    : hash_t;
    app     : app_t;
  end;

  response_r : record
    kind    : kind_t;
    epoch   : epoch_t;
    tag     : entry_t;
    outcome : outcome_t;
    pending : pending_t;
    app     : app_t;
    created : boolean;
  end;

  image_r : record
    used : boolean;
    hash : hash_t;
  end;

  engine_r : record
    requests       : array [0..REQUEST_DEPTH-1] of request_r;
    request_count  : 0..REQUEST_DEPTH;
    responses      : array [0..RESPONSE_DEPTH-1] of response_r;
    response_count : 0..RESPONSE_DEPTH;
    table          : array [hash_t] of app_t;
    images         : array [pending_t] of image_r;
    sweeping       : boolean;
    sweep_epoch    : epoch_t;
    last_epoch     : epoch_t;
    service        : request_r;
    service_valid  : boolean;
  end;

var
  ports         : array [port_t] of port_r;
  switch_keys   : array [bank_t] of key_r;
  compares      : array [0..COMPARE_DEPTH-1] of compare_r;
  compare_count : 0..COMPARE_DEPTH;
  fronts        : array [bank_t] of front_r;
  engines       : array [bank_t] of engine_r;
  tick_wait     : array [bank_t] of boolean;

  -- budgets and history
  port_resets   : 0..PORT_RESETS;
  bank_resets   : 0..BANK_RESETS;
  core_resets   : 0..CORE_RESETS;
  expiries      : 0..EXPIRIES;
  sweeps        : 0..SWEEPS;
  inserted_app  : array [bank_t] of array [hash_t] of app_t;

-- ============================================================================
-- Queues
-- ============================================================================

procedure push_request(b: bank_t; r: request_r);
begin
  alias q: engines[b] do
    if q.request_count = REQUEST_DEPTH then error "request FIFO overrun"; endif;
    q.requests[q.request_count] := r;
    q.requests[q.request_count].epoch := fronts[b].epoch;
    q.request_count := q.request_count + 1;
  endalias;
end;

procedure pop_request(b: bank_t);
var i: 0..REQUEST_DEPTH;
begin
  i := 0;
  while i + 1 < REQUEST_DEPTH do
    engines[b].requests[i] := engines[b].requests[i + 1];
    i := i + 1;
  endwhile;
  undefine engines[b].requests[REQUEST_DEPTH - 1];
  engines[b].request_count := engines[b].request_count - 1;
end;

procedure push_response(b: bank_t; m: response_r);
begin
  alias q: engines[b] do
    if q.response_count = RESPONSE_DEPTH then error "response FIFO overrun"; endif;
    q.responses[q.response_count] := m;
    q.response_count := q.response_count + 1;
  endalias;
end;

procedure pop_response(b: bank_t);
var i: 0..RESPONSE_DEPTH;
begin
  i := 0;
  while i + 1 < RESPONSE_DEPTH do
    engines[b].responses[i] := engines[b].responses[i + 1];
    i := i + 1;
  endwhile;
  undefine engines[b].responses[RESPONSE_DEPTH - 1];
  engines[b].response_count := engines[b].response_count - 1;
end;

procedure pop_end(b: bank_t);
var i: 0..END_DEPTH;
begin
  i := 0;
  while i + 1 < END_DEPTH do
    fronts[b].ends[i] := fronts[b].ends[i + 1];
    i := i + 1;
  endwhile;
  undefine fronts[b].ends[END_DEPTH - 1];
  fronts[b].end_count := fronts[b].end_count - 1;
end;

procedure pop_compare();
var i: 0..COMPARE_DEPTH;
begin
  i := 0;
  while i + 1 < COMPARE_DEPTH do
    compares[i] := compares[i + 1];
    i := i + 1;
  endwhile;
  undefine compares[COMPARE_DEPTH - 1];
  compare_count := compare_count - 1;
end;

function request_room(b: bank_t): boolean;
begin
  return engines[b].request_count < REQUEST_DEPTH;
end;

-- ============================================================================
-- Sequencer
-- ============================================================================

-- Port 0 sends two frames and port 1 one, the fewest at which keys of one
-- hash meet on two ports and a third key finds the waiting keys full.
function frame_limit(p: port_t): frame_index;
begin
  return FRAME_COUNT - p;
end;

function tail_taken(p: port_t; f: frame_t): boolean;
begin
  return ports[p].taken > 2 * f + 1;
end;

function lookup_frame(p: port_t): frame_index;
begin
  for f: frame_t do
    if ports[p].frames[f].step = Offer then return f; endif;
  endfor;
  return FRAME_COUNT;
end;

function frame_complete(p: port_t; f: frame_t): boolean;
begin
  return ports[p].frames[f].step = Finished & ports[p].frames[f].verdict != None
         & tail_taken(p, f);
end;

procedure count_frame(p: port_t; f: frame_t);
begin
  alias frame: ports[p].frames[f] do
    if frame.verdict != None & tail_taken(p, f) then
      if frame.counted then error "frame counted twice"; endif;
      frame.counted := true;
    endif;
  endalias;
end;

procedure give_verdict(p: port_t; f: frame_t; verdict: verdict_t);
begin
  if ports[p].frames[f].verdict != None then error "second verdict for one frame"; endif;
  ports[p].frames[f].verdict := verdict;
  count_frame(p, f);
end;

procedure check_restart(p: port_t);
begin
  if ports[p].restarting & ports[p].compares = 0
     & forall b: bank_t do !ports[p].reset_due[b] & !ports[p].reset_wait[b] end then
    ports[p].restarting := false;
  endif;
end;

-- A frame cut by a reset is dropped, and its records still in the crossing
-- are lost with it.
procedure reset_frames(p: port_t);
begin
  for f: frame_t do
    if ports[p].frames[f].step != Unsent & ports[p].frames[f].step != Dropped
       & !frame_complete(p, f) then
      undefine ports[p].frames[f];
      ports[p].frames[f].step := Dropped;
    endif;
  endfor;
  ports[p].taken := ((ports[p].taken + 1) / 2) * 2;
end;

-- Key path
procedure offer_lookup(p: port_t; f: frame_t);
begin
  alias frame: ports[p].frames[f] do
    alias k: switch_keys[frame.bank] do
      if k.valid then
        frame.step := Offer;
      else
        k.valid := true;
        k.port  := p;
        k.gen   := ports[p].gen;
        k.seq   := f;
        k.hash  := frame.hash;
        frame.step := Asked;
      endif;
    endalias;
  endalias;
end;

-- End path, taken by the front while its key input refuses keys
function end_path_free(b: bank_t): boolean;
begin
  return fronts[b].end_count < END_DEPTH & (FAULT != 1 | !switch_keys[b].valid);
end;

procedure push_end(b: bank_t; kind: end_kind; p: port_t; f: frame_t);
begin
  alias m: fronts[b].ends[fronts[b].end_count] do
    m.kind := kind;
    m.gen  := ports[p].gen;
    m.port := p;
    if kind != EndReset then
      m.seq := f;
      m.tag := ports[p].frames[f].tag;
      if kind = EndInsert then m.app := ports[p].frames[f].app; endif;
    endif;
  endalias;
  fronts[b].end_count := fronts[b].end_count + 1;
end;

procedure offer_end(p: port_t; f: frame_t);
begin
  alias frame: ports[p].frames[f] do
    if !end_path_free(frame.bank) then
      frame.step := EndDue;
    else
      if frame.insert then
        push_end(frame.bank, EndInsert, p, f);
        frame.step := InsertWait;
      else
        push_end(frame.bank, EndRelease, p, f);
        frame.step := Finished;
        undefine frame.app;
      endif;
      undefine frame.tag;
      undefine frame.insert;
    endif;
  endalias;
end;

procedure finish_owner(p: port_t; f: frame_t; insert: boolean);
begin
  ports[p].frames[f].insert := insert;
  offer_end(p, f);
end;

-- A parked miss is classified, and an empty window is released at once.
procedure offer_window(p: port_t; f: frame_t; empty: boolean);
begin
  if empty then
    finish_owner(p, f, false);
  elsif compare_count < COMPARE_DEPTH then
    compares[compare_count].port := p;
    compares[compare_count].seq  := f;
    compare_count := compare_count + 1;
    ports[p].compares := ports[p].compares + 1;
    ports[p].frames[f].step := Comparing;
  else
    ports[p].frames[f].step := Owner;
  endif;
end;

-- ============================================================================
-- Front
-- ============================================================================

function hash_in_progress(b: bank_t; h: hash_t): boolean;
begin
  return exists e: entry_t do
    fronts[b].entries[e].state != Free & fronts[b].entries[e].hash = h
  end;
end;

function key_ready(b: bank_t): boolean;
begin
  return fronts[b].wait_count < WAIT_COUNT
         & exists e: entry_t do fronts[b].entries[e].state = Free end;
end;

function key_stale(b: bank_t): boolean;
begin
  return FAULT != 2 & switch_keys[b].gen != fronts[b].gens[switch_keys[b].port];
end;

function first_waiter(b: bank_t; e: entry_t): wait_index;
begin
  for w: wait_t do
    if w < fronts[b].wait_count then
      if fronts[b].waits[w].entry = e then return w; endif;
    endif;
  endfor;
  return WAIT_COUNT;
end;

procedure remove_waiter(b: bank_t; w: wait_t);
var i: wait_index;
begin
  i := w;
  while i + 1 < WAIT_COUNT do
    fronts[b].waits[i] := fronts[b].waits[i + 1];
    i := i + 1;
  endwhile;
  undefine fronts[b].waits[WAIT_COUNT - 1];
  fronts[b].wait_count := fronts[b].wait_count - 1;
end;

procedure clear_entry(b: bank_t; e: entry_t);
begin
  undefine fronts[b].entries[e];
  fronts[b].entries[e].state := Free;
end;

procedure clear_owner(b: bank_t; e: entry_t);
begin
  fronts[b].entries[e].owned := false;
  undefine fronts[b].entries[e].port;
  undefine fronts[b].entries[e].gen;
  undefine fronts[b].entries[e].seq;
end;

-- The first waiting key becomes the owner. False when no key waits.
function take_waiter(b: bank_t; e: entry_t): boolean;
var w: wait_index;
begin
  w := first_waiter(b, e);
  if w = WAIT_COUNT then return false; endif;
  alias entry: fronts[b].entries[e] do
    entry.owned := true;
    entry.port  := fronts[b].waits[w].port;
    entry.gen   := fronts[b].waits[w].gen;
    entry.seq   := fronts[b].waits[w].seq;
  endalias;
  remove_waiter(b, w);
  return true;
end;

procedure push_lookup(b: bank_t; e: entry_t);
var r: request_r;
begin
  undefine r;
  r.op   := Lookup;
  r.tag  := e;
  r.hash := fronts[b].entries[e].hash;
  push_request(b, r);
end;

procedure push_cancel(b: bank_t; e: entry_t);
var r: request_r;
begin
  undefine r;
  r.op      := Cancel;
  r.pending := fronts[b].entries[e].pending;
  push_request(b, r);
end;

procedure issue_lookup(b: bank_t; e: entry_t);
begin
  if fronts[b].down then
    fronts[b].entries[e].state := Failed;
  elsif request_room(b) then
    push_lookup(b, e);
    fronts[b].entries[e].state := LookupSent;
  else
    fronts[b].entries[e].state := LookupDue;
  endif;
end;

-- End unclassified: no image is parked, so the next owner needs a lookup of
-- its own, or an unclassified answer while the bank is down.
procedure end_unclassified(b: bank_t; e: entry_t);
var handed: boolean;
begin
  clear_owner(b, e);
  undefine fronts[b].entries[e].pending;
  undefine fronts[b].entries[e].app;
  handed := take_waiter(b, e);
  if handed then
    issue_lookup(b, e);
  else
    clear_entry(b, e);
  endif;
end;

procedure issue_cancel(b: bank_t; e: entry_t);
begin
  clear_owner(b, e);
  if request_room(b) then
    push_cancel(b, e);
    end_unclassified(b, e);
  else
    fronts[b].entries[e].state := CancelDue;
  endif;
end;

-- On a release the entry and its parked image pass to the first waiting key
-- without a new lookup. False when no key waits.
function hand_over(b: bank_t; e: entry_t): boolean;
var handed: boolean;
begin
  clear_owner(b, e);
  handed := take_waiter(b, e);
  if handed then
    if FAULT = 12 then
      undefine fronts[b].entries[e].pending;
      issue_lookup(b, e);
    else
      fronts[b].entries[e].state := HandOver;
    endif;
  endif;
  return handed;
end;

procedure walk(b: bank_t; e: entry_t; app: app_t);
begin
  clear_owner(b, e);
  undefine fronts[b].entries[e].pending;
  fronts[b].entries[e].app   := app;
  fronts[b].entries[e].state := Walk;
  if first_waiter(b, e) = WAIT_COUNT then clear_entry(b, e); endif;
end;

procedure answer(b: bank_t; p: port_t; kind: answer_kind; gen: gen_t; seq: frame_t;
                 app: app_t; created: boolean);
begin
  alias m: fronts[b].answers[p] do
    if m.valid then error "answer register overrun"; endif;
    m.valid := true;
    m.kind  := kind;
    m.gen   := gen;
    if kind != AnswerResetDone then m.seq := seq; endif;
    if kind = AnswerHit | kind = AnswerInserted then m.app := app; endif;
    if kind = AnswerInserted then m.created := created; endif;
  endalias;
end;

procedure answer_owner(b: bank_t; e: entry_t; kind: answer_kind; app: app_t; created: boolean);
begin
  alias entry: fronts[b].entries[e] do
    answer(b, entry.port, kind, entry.gen, entry.seq, app, created);
    if kind = AnswerParked then fronts[b].answers[entry.port].tag := e; endif;
  endalias;
end;

function owner_register_full(b: bank_t; e: entry_t): boolean;
begin
  return fronts[b].answers[fronts[b].entries[e].port].valid;
end;

-- Hits carry the application of the last insert into the current epoch.
procedure check_hit(b: bank_t; h: hash_t; app: app_t);
begin
  if app = 0 | app != inserted_app[b][h] then
    error "hit contradicts the inserted application";
  endif;
end;

procedure check_miss(b: bank_t; h: hash_t);
begin
  if engines[b].table[h] != 0 then error "miss for a flow held in the table"; endif;
end;

-- ============================================================================
-- Engine
-- ============================================================================

procedure respond_lookup(b: bank_t; r: request_r; outcome: outcome_t; pending: pending_t;
                         app: app_t);
var m: response_r;
begin
  undefine m;
  m.kind    := LookupResult;
  m.epoch   := r.epoch;
  m.tag     := r.tag;
  m.outcome := outcome;
  if outcome = OutcomeParked then m.pending := pending; endif;
  if outcome = OutcomeHit    then m.app     := app;     endif;
  push_response(b, m);
end;

procedure respond_insert(b: bank_t; r: request_r; created: boolean);
var m: response_r;
begin
  undefine m;
  m.kind    := InsertResult;
  m.epoch   := r.epoch;
  m.tag     := r.tag;
  m.app     := r.app;
  m.created := created;
  push_response(b, m);
end;

procedure respond_plain(b: bank_t; kind: kind_t; epoch: epoch_t);
var m: response_r;
begin
  undefine m;
  m.kind  := kind;
  m.epoch := epoch;
  push_response(b, m);
end;

procedure serve(b: bank_t; r: request_r);
var slot: 0..PENDING_COUNT; created: boolean;
begin
  alias q: engines[b] do
    q.last_epoch := r.epoch;
    switch r.op
    case Lookup:
      if q.table[r.hash] != 0 then
        respond_lookup(b, r, OutcomeHit, 0, q.table[r.hash]);
      else
        slot := PENDING_COUNT;
        for i: pending_t do
          if slot = PENDING_COUNT & !q.images[i].used then slot := i; endif;
        endfor;
        if slot = PENDING_COUNT then
          respond_lookup(b, r, OutcomeFull, 0, 0);
        else
          q.images[slot].used := true;
          q.images[slot].hash := r.hash;
          respond_lookup(b, r, OutcomeParked, slot, 0);
        endif;
      endif;
    case Insert:
      if !q.images[r.pending].used then error "insert of a free pending image"; endif;
      alias h: q.images[r.pending].hash do
        created := q.table[h] = 0;
        if !created then error "duplicate insert of a flow"; endif;
        q.table[h]         := r.app;
        inserted_app[b][h] := r.app;
      endalias;
      q.images[r.pending].used := false;
      undefine q.images[r.pending].hash;
      respond_insert(b, r, created);
    case Cancel:
      if !q.images[r.pending].used then error "cancel of a free pending image"; endif;
      q.images[r.pending].used := false;
      undefine q.images[r.pending].hash;
    case SweepStart:
      q.sweeping    := true;
      q.sweep_epoch := r.epoch;
    endswitch;
  endalias;
end;

-- The request FIFO reset makes the engine drop its parked images and the
-- requests it has taken.
procedure clear_link(b: bank_t);
begin
  alias q: engines[b] do
    undefine q.requests;
    q.request_count := 0;
    undefine q.responses;
    q.response_count := 0;
    for i: pending_t do
      q.images[i].used := false;
      undefine q.images[i].hash;
    endfor;
    q.sweeping := false;
    undefine q.sweep_epoch;
    undefine q.last_epoch;
    undefine q.service;
    q.service_valid := false;
  endalias;
end;

-- ============================================================================
-- Whole-system predicates
-- ============================================================================

function entry_has_work(state: entry_state): boolean;
begin
  return state = LookupDue | state = CancelDue | state = HandOver | state = Failed
         | state = InsertLost;
end;

-- Nothing is on its way and no unit has work left.
function idle(): boolean;
begin
  if compare_count != 0 then return false; endif;
  for p: port_t do
    if ports[p].taken != 2 * frame_limit(p) | ports[p].restarting then return false; endif;
    for f: frame_t do
      if ports[p].frames[f].step != Unsent & ports[p].frames[f].step != Finished
         & ports[p].frames[f].step != Dropped then
        return false;
      endif;
    endfor;
  endfor;
  for b: bank_t do
    if switch_keys[b].valid | tick_wait[b] then return false; endif;
    alias front: fronts[b] do
      if front.end_count != 0 | front.sweep_due | front.sweep_out then return false; endif;
      for p: port_t do
        if front.answers[p].valid then return false; endif;
      endfor;
      for e: entry_t do
        if entry_has_work(front.entries[e].state) then return false; endif;
      endfor;
    endalias;
    alias q: engines[b] do
      if q.request_count != 0 | q.response_count != 0 | q.service_valid | q.sweeping then
        return false;
      endif;
    endalias;
  endfor;
  return true;
end;

function front_empty(b: bank_t): boolean;
begin
  return fronts[b].wait_count = 0
         & forall e: entry_t do fronts[b].entries[e].state = Free end
         & forall i: pending_t do !engines[b].images[i].used end;
end;

function quiescent(): boolean;
begin
  return idle() & forall b: bank_t do front_empty(b) & !fronts[b].down end;
end;

-- Holders of a parked image: a parked result of the current epoch on its
-- way, a front entry, or an insert or cancel on its way to the engine.
function image_holders(b: bank_t; i: pending_t): count_t;
begin
  return (exists r: 0..RESPONSE_DEPTH-1 do
            r < engines[b].response_count
            & engines[b].responses[r].kind = LookupResult
            & engines[b].responses[r].epoch = fronts[b].epoch
            & engines[b].responses[r].outcome = OutcomeParked
            & engines[b].responses[r].pending = i
          end ? 1 : 0)
       + (exists r: 0..REQUEST_DEPTH-1 do
            r < engines[b].request_count
            & (engines[b].requests[r].op = Insert | engines[b].requests[r].op = Cancel)
            & engines[b].requests[r].pending = i
          end ? 1 : 0)
       + (engines[b].service_valid
          & (engines[b].service.op = Insert | engines[b].service.op = Cancel)
          & engines[b].service.pending = i ? 1 : 0)
       + (exists e: entry_t do
            (fronts[b].entries[e].state = Parked | fronts[b].entries[e].state = HandOver
             | fronts[b].entries[e].state = CancelDue)
            & fronts[b].entries[e].pending = i
          end ? 1 : 0);
end;

-- Holders of a key that has left its sequencer and is not answered: the
-- switch register, a waiting key, an entry in its lookup phase, an answer.
-- Two entries of one owner would break the rule of one entry per hash.
function key_holders(p: port_t; f: frame_t): count_t;
begin
  return (exists b: bank_t do
            switch_keys[b].valid & switch_keys[b].port = p & switch_keys[b].seq = f
            & switch_keys[b].gen = ports[p].gen
          end ? 1 : 0)
       + (exists b: bank_t do exists w: wait_t do
            w < fronts[b].wait_count & fronts[b].waits[w].port = p
            & fronts[b].waits[w].seq = f & fronts[b].waits[w].gen = ports[p].gen
          end end ? 1 : 0)
       + (exists b: bank_t do exists e: entry_t do
            (fronts[b].entries[e].state = LookupDue | fronts[b].entries[e].state = LookupSent
             | fronts[b].entries[e].state = Failed | fronts[b].entries[e].state = HandOver)
            & fronts[b].entries[e].owned
            & fronts[b].entries[e].port = p & fronts[b].entries[e].seq = f
            & fronts[b].entries[e].gen = ports[p].gen
          end end ? 1 : 0)
       + (exists b: bank_t do
            fronts[b].answers[p].valid
            & (fronts[b].answers[p].kind = AnswerHit | fronts[b].answers[p].kind = AnswerParked
               | fronts[b].answers[p].kind = AnswerUnclassified)
            & fronts[b].answers[p].gen = ports[p].gen & fronts[b].answers[p].seq = f
          end ? 1 : 0);
end;

function end_in_fifo(p: port_t; f: frame_t; kind: end_kind): boolean;
begin
  return exists b: bank_t do exists i: end_t do
    i < fronts[b].end_count
    & fronts[b].ends[i].kind = kind & fronts[b].ends[i].port = p
    & fronts[b].ends[i].seq = f & fronts[b].ends[i].gen = ports[p].gen
  end end;
end;

-- Holders of the insert of a frame: its end, its entry, or its answer.
function insert_holders(p: port_t; f: frame_t): count_t;
begin
  return (end_in_fifo(p, f, EndInsert) ? 1 : 0)
       + (exists b: bank_t do exists e: entry_t do
            (fronts[b].entries[e].state = InsertSent | fronts[b].entries[e].state = InsertLost)
            & fronts[b].entries[e].owned
            & fronts[b].entries[e].port = p & fronts[b].entries[e].seq = f
            & fronts[b].entries[e].gen = ports[p].gen
          end end ? 1 : 0)
       + (exists b: bank_t do
            fronts[b].answers[p].valid & fronts[b].answers[p].kind = AnswerInserted
            & fronts[b].answers[p].gen = ports[p].gen & fronts[b].answers[p].seq = f
          end ? 1 : 0);
end;

-- A parked entry of a current owner: the owner classifies, or its parked
-- answer or its end is on the way.
function owner_in_step(b: bank_t; e: entry_t): boolean;
var p: port_t; f: frame_t;
begin
  p := fronts[b].entries[e].port;
  f := fronts[b].entries[e].seq;
  if fronts[b].entries[e].gen != ports[p].gen then return true; endif;
  switch ports[p].frames[f].step
  case Owner, Comparing, Matched, EndDue:
    return true;
  case Asked:
    return fronts[b].answers[p].valid & fronts[b].answers[p].kind = AnswerParked
           & fronts[b].answers[p].gen = ports[p].gen & fronts[b].answers[p].seq = f;
  else
    return end_in_fifo(p, f, EndInsert) | end_in_fifo(p, f, EndRelease);
  endswitch;
end;

function owner_holds_entry(p: port_t; f: frame_t): boolean;
var b: bank_t; e: entry_t;
begin
  b := ports[p].frames[f].bank;
  e := ports[p].frames[f].tag;
  return fronts[b].entries[e].state = Parked & fronts[b].entries[e].owned
         & fronts[b].entries[e].port = p & fronts[b].entries[e].seq = f
         & fronts[b].entries[e].gen = ports[p].gen;
end;

-- ============================================================================
-- Start
-- ============================================================================

procedure clear_front(b: bank_t);
begin
  undefine fronts[b];
  fronts[b].epoch := 0;
  fronts[b].down  := false;
  for p: port_t do
    fronts[b].gens[p] := 0;
    fronts[b].answers[p].valid := false;
  endfor;
  for e: entry_t do clear_entry(b, e); endfor;
  fronts[b].wait_count := 0;
  fronts[b].end_count  := 0;
  fronts[b].sweep_due  := false;
  fronts[b].sweep_out  := false;
  undefine switch_keys[b];
  switch_keys[b].valid := false;
  tick_wait[b] := false;
end;

procedure clear_sequencer(p: port_t);
begin
  ports[p].gen := 0;
  for b: bank_t do
    ports[p].reset_due[b]  := false;
    ports[p].reset_wait[b] := false;
  endfor;
  ports[p].restarting := false;
  ports[p].compares   := 0;
end;

procedure start();
begin
  for p: port_t do
    ports[p].taken := 0;
    for f: frame_t do
      undefine ports[p].frames[f];
      ports[p].frames[f].step := Unsent;
    endfor;
    clear_sequencer(p);
  endfor;
  undefine compares;
  compare_count := 0;
  for b: bank_t do
    clear_front(b);
    clear_link(b);
    for h: hash_t do
      engines[b].table[h] := 0;
      inserted_app[b][h]  := 0;
    endfor;
  endfor;
  port_resets := 0;
  bank_resets := 0;
  core_resets := 0;
  expiries    := 0;
  sweeps      := 0;
end;

startstate "idle"
  start();
endstartstate;

-- ============================================================================
-- Sequencer rules
-- ============================================================================

-- Key, window and tail come in that order through one crossing. The window
-- is taken with its key, because nothing but the sequencer sees it, and the
-- hash is chosen when the key is taken.
ruleset p: port_t; b: bank_t; h: hash_t do
  rule "sequencer takes key"
    ports[p].taken % 2 = 0 & ports[p].taken / 2 < frame_limit(p)
    & lookup_frame(p) = FRAME_COUNT & (!ports[p].restarting | FAULT = 8)
  ==>
  var f: frame_t;
  begin
    f := ports[p].taken / 2;
    ports[p].frames[f].hash    := h;
    ports[p].frames[f].bank    := b;
    ports[p].frames[f].verdict := None;
    ports[p].frames[f].counted := false;
    ports[p].frames[f].lost    := false;
    ports[p].taken := ports[p].taken + 1;
    offer_lookup(p, f);
  endrule;
endruleset;

ruleset p: port_t; good: boolean do
  rule "sequencer takes tail"
    ports[p].taken % 2 = 1
  ==>
  var f: frame_t;
  begin
    f := ports[p].taken / 2;
    ports[p].taken := ports[p].taken + 1;
    count_frame(p, f);
    if ports[p].frames[f].step = Matched then finish_owner(p, f, good); endif;
  endrule;
endruleset;

ruleset p: port_t do
  rule "request switch takes lookup"
    lookup_frame(p) < FRAME_COUNT
    & !switch_keys[ports[p].frames[lookup_frame(p)].bank].valid
  ==>
    offer_lookup(p, lookup_frame(p));
  endrule;
endruleset;

-- A frame waits here only with a window for the comparator.
ruleset p: port_t; f: frame_t do
  rule "sequencer offers window"
    ports[p].frames[f].step = Owner & compare_count < COMPARE_DEPTH
  ==>
    offer_window(p, f, false);
  endrule;
endruleset;

-- Results come back in window order and are broadcast without a ready.
ruleset app: app_t; good: boolean do
  rule "comparator answers"
    compare_count > 0
  ==>
  var p: port_t; f: frame_t;
  begin
    p := compares[0].port;
    f := compares[0].seq;
    pop_compare();
    if ports[p].compares = 0 then error "comparator result without a window"; endif;
    ports[p].compares := ports[p].compares - 1;
    alias frame: ports[p].frames[f] do
      if frame.step = Dropped then
        check_restart(p);
      elsif frame.step != Comparing then
        error "unexpected comparator result";
      elsif app = 0 then
        finish_owner(p, f, false);
      else
        frame.app := app;
        if tail_taken(p, f) then
          finish_owner(p, f, good);
        else
          frame.step := Matched;
        endif;
      endif;
    endalias;
  endrule;
endruleset;

ruleset p: port_t; f: frame_t do
  rule "request switch passes end"
    ports[p].frames[f].step = EndDue & end_path_free(ports[p].frames[f].bank)
  ==>
    offer_end(p, f);
  endrule;
endruleset;

ruleset p: port_t; b: bank_t do
  rule "request switch passes port reset end"
    ports[p].reset_due[b] & end_path_free(b)
  ==>
    push_end(b, EndReset, p, 0);
    ports[p].reset_due[b] := false;
  endrule;
endruleset;

ruleset p: port_t; b: bank_t; empty: boolean do
  rule "sequencer takes answer"
    fronts[b].answers[p].valid
  ==>
  var m: answer_r;
  begin
    m := fronts[b].answers[p];
    undefine fronts[b].answers[p];
    fronts[b].answers[p].valid := false;

    if m.gen != ports[p].gen then
      -- discarded and counted as unexpected
      if !ports[p].reset_wait[b] then
        error "answer of an older generation after reset done";
      endif;
    elsif m.kind = AnswerResetDone then
      if !ports[p].reset_wait[b] then error "unexpected reset done"; endif;
      ports[p].reset_wait[b] := false;
      check_restart(p);
    elsif m.kind = AnswerInserted then
      alias frame: ports[p].frames[m.seq] do
        if frame.step != InsertWait | frame.bank != b then
          error "unexpected inserted answer";
        endif;
        frame.step := Finished;
        undefine frame.app;
      endalias;
    else
      alias frame: ports[p].frames[m.seq] do
        if frame.step != Asked | frame.bank != b then
          error "answer for a frame the sequencer does not hold";
        endif;
        switch m.kind
        case AnswerHit:
          give_verdict(p, m.seq, Hit);
          frame.step := Finished;
        case AnswerUnclassified:
          give_verdict(p, m.seq, Unclassified);
          frame.step := Finished;
        case AnswerParked:
          give_verdict(p, m.seq, Miss);
          frame.tag := m.tag;
          offer_window(p, m.seq, empty);
        endswitch;
      endalias;
    endif;
  endrule;
endruleset;

-- ============================================================================
-- Front rules
-- ============================================================================

ruleset b: bank_t; e: entry_t do
  rule "front takes key into a free entry"
    switch_keys[b].valid & key_ready(b) & !key_stale(b) & !fronts[b].down
    & !hash_in_progress(b, switch_keys[b].hash) & fronts[b].entries[e].state = Free
  ==>
    alias entry: fronts[b].entries[e] do
      entry.hash  := switch_keys[b].hash;
      entry.owned := true;
      entry.port  := switch_keys[b].port;
      entry.gen   := switch_keys[b].gen;
      entry.seq   := switch_keys[b].seq;
    endalias;
    undefine switch_keys[b];
    switch_keys[b].valid := false;
    issue_lookup(b, e);
  endrule;
endruleset;

ruleset b: bank_t do
  rule "front takes key without an entry"
    switch_keys[b].valid & key_ready(b)
    & (key_stale(b)
       | fronts[b].down & !fronts[b].answers[switch_keys[b].port].valid
       | !fronts[b].down & hash_in_progress(b, switch_keys[b].hash))
  ==>
  var w: wait_index;
  begin
    alias k: switch_keys[b] do
      if key_stale(b) then
        -- discarded and counted as a stale key
      elsif fronts[b].down then
        answer(b, k.port, AnswerUnclassified, k.gen, k.seq, 0, false);
      else
        w := fronts[b].wait_count;
        for e: entry_t do
          if fronts[b].entries[e].state != Free & fronts[b].entries[e].hash = k.hash then
            fronts[b].waits[w].entry := e;
          endif;
        endfor;
        fronts[b].waits[w].port := k.port;
        fronts[b].waits[w].gen  := k.gen;
        fronts[b].waits[w].seq  := k.seq;
        fronts[b].wait_count := w + 1;
      endif;
    endalias;
    undefine switch_keys[b];
    switch_keys[b].valid := false;
  endrule;
endruleset;

ruleset b: bank_t; e: entry_t do
  rule "front sends lookup"
    fronts[b].entries[e].state = LookupDue & request_room(b)
  ==>
    issue_lookup(b, e);
  endrule;

  rule "front sends cancel"
    fronts[b].entries[e].state = CancelDue & request_room(b)
  ==>
    issue_cancel(b, e);
  endrule;

  -- One waiting key a cycle, in arrival order
  rule "front answers waiting key"
    fronts[b].entries[e].state = Walk & first_waiter(b, e) < WAIT_COUNT
    & !fronts[b].answers[fronts[b].waits[first_waiter(b, e)].port].valid
  ==>
  var w: wait_t;
  begin
    w := first_waiter(b, e);
    alias waiter: fronts[b].waits[w] do
      answer(b, waiter.port, AnswerHit, waiter.gen, waiter.seq, fronts[b].entries[e].app, false);
    endalias;
    remove_waiter(b, w);
    if first_waiter(b, e) = WAIT_COUNT then clear_entry(b, e); endif;
  endrule;

  rule "front answers owner"
    (fronts[b].entries[e].state = HandOver | fronts[b].entries[e].state = Failed
     | fronts[b].entries[e].state = InsertLost)
    & !owner_register_full(b, e)
  ==>
    alias entry: fronts[b].entries[e] do
      switch entry.state
      case HandOver:
        check_miss(b, entry.hash);
        answer_owner(b, e, AnswerParked, 0, false);
        entry.state := Parked;
      case Failed:
        answer_owner(b, e, AnswerUnclassified, 0, false);
        end_unclassified(b, e);
      case InsertLost:
        answer_owner(b, e, AnswerInserted, 0, false);
        end_unclassified(b, e);
      endswitch;
    endalias;
  endrule;
endruleset;

ruleset b: bank_t do
  rule "front sends sweep start"
    fronts[b].sweep_due & !fronts[b].down & request_room(b)
  ==>
  var r: request_r;
  begin
    undefine r;
    r.op := SweepStart;
    push_request(b, r);
    fronts[b].sweep_due := false;
    fronts[b].sweep_out := true;
  endrule;
endruleset;

-- Responses
function response_blocked(b: bank_t): boolean;
var e: entry_t;
begin
  alias m: engines[b].responses[0] do
    if m.epoch != fronts[b].epoch & FAULT != 10 then return false; endif;
    if m.kind != LookupResult & m.kind != InsertResult then return false; endif;
    e := m.tag;
    alias entry: fronts[b].entries[e] do
      if entry.state != LookupSent & entry.state != InsertSent then return false; endif;
      if FAULT = 5 & m.kind = LookupResult then
        if m.outcome = OutcomeFull & first_waiter(b, e) < WAIT_COUNT & !request_room(b) then
          return true;
        endif;
      endif;
      return entry.owned & owner_register_full(b, e);
    endalias;
  endalias;
end;

ruleset b: bank_t do
  rule "front takes response"
    engines[b].response_count > 0 & !response_blocked(b)
  ==>
  var m: response_r; e: entry_t;
  begin
    m := engines[b].responses[0];
    pop_response(b);
    if m.epoch = fronts[b].epoch | FAULT = 10 then
      switch m.kind
      case FlowEnd:
        -- forwarded to the flow-end output
      case SweepDone:
        if !fronts[b].sweep_out then error "unexpected sweep done"; endif;
        fronts[b].sweep_out := false;
        tick_wait[b] := false;
      case LookupResult:
        e := m.tag;
        alias entry: fronts[b].entries[e] do
          if entry.state != LookupSent then error "unexpected lookup result"; endif;
          switch m.outcome
          case OutcomeHit:
            check_hit(b, entry.hash, m.app);
            if entry.owned then answer_owner(b, e, AnswerHit, m.app, false); endif;
            walk(b, e, m.app);
          case OutcomeParked:
            entry.pending := m.pending;
            if entry.owned then
              check_miss(b, entry.hash);
              answer_owner(b, e, AnswerParked, 0, false);
              entry.state := Parked;
            else
              issue_cancel(b, e);
            endif;
          else
            if entry.owned then answer_owner(b, e, AnswerUnclassified, 0, false); endif;
            end_unclassified(b, e);
          endswitch;
        endalias;
      case InsertResult:
        e := m.tag;
        alias entry: fronts[b].entries[e] do
          if entry.state != InsertSent then error "unexpected insert result"; endif;
          check_hit(b, entry.hash, m.app);
          if entry.owned then answer_owner(b, e, AnswerInserted, m.app, m.created); endif;
          walk(b, e, m.app);
        endalias;
      endswitch;
    endif;
  endrule;
endruleset;

-- Ends
function end_matches(b: bank_t): boolean;
var e: entry_t;
begin
  alias m: fronts[b].ends[0] do
    e := m.tag;
    alias entry: fronts[b].entries[e] do
      if FAULT = 3 then return entry.state = Parked; endif;
      return entry.state = Parked & entry.owned
             & entry.port = m.port & entry.gen = m.gen & entry.seq = m.seq;
    endalias;
  endalias;
end;

function end_blocked(b: bank_t): boolean;
var e: entry_t;
begin
  alias m: fronts[b].ends[0] do
    switch m.kind
    case EndReset:
      if FAULT = 6 & !request_room(b) then
        for x: entry_t do
          if (fronts[b].entries[x].state = Parked | fronts[b].entries[x].state = HandOver)
             & fronts[b].entries[x].owned then
            if fronts[b].entries[x].port = m.port then return true; endif;
          endif;
        endfor;
      endif;
      return fronts[b].answers[m.port].valid;
    case EndInsert:
      if end_matches(b) then return !request_room(b); endif;
      return FAULT != 4 & fronts[b].answers[m.port].valid;
    case EndRelease:
      if !end_matches(b) then return false; endif;
      e := m.tag;
      return first_waiter(b, e) = WAIT_COUNT & !request_room(b);
    endswitch;
  endalias;
  return false;
end;

-- Port reset: the port's waiting keys go, and every entry it owns ends
-- without an answer to it.
procedure reset_scan(b: bank_t; p: port_t; g: gen_t);
var w: wait_index; handed: boolean;
begin
  fronts[b].gens[p] := g;

  if FAULT != 9 then
    w := 0;
    while w < fronts[b].wait_count do
      if fronts[b].waits[w].port = p then
        remove_waiter(b, w);
      else
        w := w + 1;
      endif;
    endwhile;
  endif;

  for e: entry_t do
    alias entry: fronts[b].entries[e] do
      if entry.state = Walk & first_waiter(b, e) = WAIT_COUNT & FAULT != 15 then
        clear_entry(b, e);
      endif;
      if entry.state != Free & entry.state != Walk & entry.state != CancelDue then
        if entry.owned then
          if entry.port = p then
            switch entry.state
            case LookupDue, Failed, InsertLost:
              end_unclassified(b, e);
            case LookupSent:
              if FAULT = 13 then end_unclassified(b, e); else clear_owner(b, e); endif;
            case HandOver, Parked:
              if FAULT = 6 then push_cancel(b, e); endif;
              handed := hand_over(b, e);
              if !handed then issue_cancel(b, e); endif;
            case InsertSent:
              clear_owner(b, e);
            endswitch;
          endif;
        endif;
      endif;
    endalias;
  endfor;

  answer(b, p, AnswerResetDone, g, 0, 0, false);
end;

procedure push_insert(b: bank_t; e: entry_t; app: app_t);
var r: request_r;
begin
  undefine r;
  r.op      := Insert;
  r.tag     := e;
  r.pending := fronts[b].entries[e].pending;
  r.app     := app;
  push_request(b, r);
  undefine fronts[b].entries[e].pending;
  fronts[b].entries[e].state := InsertSent;
end;

procedure early_hit(b: bank_t; e: entry_t; app: app_t);
var w: wait_index;
begin
  w := first_waiter(b, e);
  if w < WAIT_COUNT then
    alias waiter: fronts[b].waits[w] do
      if !fronts[b].answers[waiter.port].valid then
        check_hit(b, fronts[b].entries[e].hash, app);
        answer(b, waiter.port, AnswerHit, waiter.gen, waiter.seq, app, false);
        remove_waiter(b, w);
      endif;
    endalias;
  endif;
end;

ruleset b: bank_t do
  rule "front takes end"
    fronts[b].end_count > 0 & !end_blocked(b)
  ==>
  var m: end_r; e: entry_t; matched: boolean; handed: boolean;
  begin
    m := fronts[b].ends[0];
    if m.kind != EndReset then matched := end_matches(b); endif;
    pop_end(b);
    switch m.kind
    case EndReset:
      reset_scan(b, m.port, m.gen);
    case EndInsert:
      e := m.tag;
      if matched then
        if FAULT = 11 then early_hit(b, e, m.app); endif;
        push_insert(b, e, m.app);
      elsif FAULT != 4 then
        -- owner mismatch, counted
        answer(b, m.port, AnswerInserted, m.gen, m.seq, 0, false);
      endif;
    case EndRelease:
      e := m.tag;
      if matched then
        handed := hand_over(b, e);
        if !handed then
          push_cancel(b, e);
          clear_entry(b, e);
        endif;
      endif;
    endswitch;
  endrule;
endruleset;

-- ============================================================================
-- Engine rules
-- ============================================================================

ruleset b: bank_t do
  rule "bank serves request"
    !engines[b].service_valid & engines[b].request_count > 0
    & engines[b].response_count < RESPONSE_DEPTH
  ==>
  var r: request_r;
  begin
    r := engines[b].requests[0];
    pop_request(b);
    serve(b, r);
  endrule;

  rule "bank serves request held over a link reset"
    engines[b].service_valid & engines[b].response_count < RESPONSE_DEPTH
  ==>
  var r: request_r;
  begin
    r := engines[b].service;
    undefine engines[b].service;
    engines[b].service_valid := false;
    serve(b, r);
  endrule;

  rule "bank finishes sweep"
    engines[b].sweeping & engines[b].response_count < RESPONSE_DEPTH
  ==>
    respond_plain(b, SweepDone, engines[b].sweep_epoch);
    engines[b].sweeping := false;
    undefine engines[b].sweep_epoch;
  endrule;
endruleset;

-- Flow end of an aged flow, by a sweep or a lookup
ruleset b: bank_t; h: hash_t do
  rule "bank deletes flow"
    engines[b].table[h] != 0 & expiries < EXPIRIES & !isundefined(engines[b].last_epoch)
    & engines[b].response_count < RESPONSE_DEPTH
  ==>
    engines[b].table[h] := 0;
    expiries := expiries + 1;
    respond_plain(b, FlowEnd, engines[b].last_epoch);
  endrule;
endruleset;

-- ============================================================================
-- Tick control
-- ============================================================================

rule "tick starts sweep"
  sweeps < SWEEPS & forall b: bank_t do !tick_wait[b] end
==>
  sweeps := sweeps + 1;
  for b: bank_t do
    if !fronts[b].down then
      tick_wait[b] := true;
      fronts[b].sweep_due := true;
    endif;
  endfor;
endrule;

-- ============================================================================
-- Resets
-- ============================================================================

ruleset p: port_t do
  rule "port reset"
    port_resets < PORT_RESETS
  ==>
    port_resets := port_resets + 1;
    reset_frames(p);
    ports[p].gen := (ports[p].gen + 1) % GEN_COUNT;
    for b: bank_t do
      ports[p].reset_due[b]  := true;
      ports[p].reset_wait[b] := true;
    endfor;
    ports[p].restarting := true;
  endrule;
endruleset;

-- The engine starts over, and older responses stay on their way.
ruleset b: bank_t do
  rule "bank goes down"
    bank_resets < BANK_RESETS & !fronts[b].down
  ==>
    bank_resets := bank_resets + 1;

    alias q: engines[b] do
      for h: hash_t do
        q.table[h]         := 0;
        inserted_app[b][h] := 0;
      endfor;
      for i: pending_t do
        q.images[i].used := false;
        undefine q.images[i].hash;
      endfor;
      undefine q.requests;
      q.request_count := 0;
      undefine q.service;
      q.service_valid := false;
      q.sweeping := false;
      undefine q.sweep_epoch;
      undefine q.last_epoch;
    endalias;

    alias front: fronts[b] do
      front.down  := true;
      front.epoch := (front.epoch + 1) % EPOCH_COUNT;
      front.sweep_due := false;
      front.sweep_out := false;
      tick_wait[b] := false;
      for e: entry_t do
        alias entry: front.entries[e] do
          switch entry.state
          case LookupDue, LookupSent, HandOver:
            undefine entry.pending;
            if entry.owned & FAULT != 7 then
              entry.state := Failed;
            else
              end_unclassified(b, e);
            endif;
          case Parked:
            if entry.owned then
              if entry.gen = ports[entry.port].gen then
                ports[entry.port].frames[entry.seq].lost := true;
              endif;
            endif;
            end_unclassified(b, e);
          case InsertSent:
            if entry.owned then
              entry.state := InsertLost;
            else
              end_unclassified(b, e);
            endif;
          case CancelDue:
            if FAULT != 16 then end_unclassified(b, e); endif;
          else
          endswitch;
        endalias;
      endfor;
    endalias;
  endrule;

  rule "bank comes up"
    fronts[b].down
  ==>
    fronts[b].down := false;
  endrule;
endruleset;

-- Every unit of core_clk starts over, the records in the crossings are lost
-- and the request FIFO reset clears the engines. The ports send no further
-- frames, because the units then stand where a run starts.
rule "core reset"
  core_resets < CORE_RESETS
==>
  core_resets := core_resets + 1;
  for p: port_t do
    reset_frames(p);
    ports[p].taken := 2 * frame_limit(p);
    clear_sequencer(p);
  endfor;
  undefine compares;
  compare_count := 0;
  for b: bank_t do
    clear_front(b);
    if FAULT = 14 & engines[b].request_count > 0 then
      engines[b].service := engines[b].requests[0];
      engines[b].service_valid := true;
      pop_request(b);
    endif;
    undefine engines[b].requests;
    engines[b].request_count := 0;
    undefine engines[b].responses;
    engines[b].response_count := 0;
    for i: pending_t do
      engines[b].images[i].used := false;
      undefine engines[b].images[i].hash;
    endfor;
    engines[b].sweeping := false;
    undefine engines[b].sweep_epoch;
    undefine engines[b].last_epoch;
  endfor;
endrule;

-- A reset can free any stuck state, so a run may give up its remaining
-- resets. A stop after that, anywhere but at the end of the run, is a
-- deadlock.
rule "no further resets"
  port_resets < PORT_RESETS | bank_resets < BANK_RESETS | core_resets < CORE_RESETS
==>
  port_resets := PORT_RESETS;
  bank_resets := BANK_RESETS;
  core_resets := CORE_RESETS;
endrule;

-- A finished run starts again.
rule "restart"
  quiescent()
==>
  start();
endrule;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "every frame ends with one verdict and one count, and nothing is left"
  compare_count = 0 & idle() ->
    forall p: port_t do forall f: frame_t do
      ports[p].frames[f].step = Finished
        -> ports[p].frames[f].verdict != None & ports[p].frames[f].counted
    end end
    & forall b: bank_t do front_empty(b) end;

invariant "every parked image has exactly one holder"
  forall b: bank_t do forall i: pending_t do
    image_holders(b, i) = (engines[b].images[i].used ? 1 : 0)
  end end;

invariant "one in-progress entry per hash"
  forall b: bank_t do forall x: entry_t do forall y: entry_t do
    x != y & fronts[b].entries[x].state != Free & fronts[b].entries[y].state != Free
      -> fronts[b].entries[x].hash != fronts[b].entries[y].hash
  end end end;

invariant "waiting keys wait on a live entry"
  forall b: bank_t do forall w: wait_t do
    w < fronts[b].wait_count -> fronts[b].entries[fronts[b].waits[w].entry].state != Free
  end end;

invariant "every frame that waits for an answer has exactly one key on its way"
  forall p: port_t do forall f: frame_t do
    ports[p].frames[f].step = Asked -> key_holders(p, f) = 1
  end end;

invariant "every owner frame holds its parked entry"
  forall p: port_t do forall f: frame_t do
    (ports[p].frames[f].step = Owner | ports[p].frames[f].step = Comparing
     | ports[p].frames[f].step = Matched | ports[p].frames[f].step = EndDue)
    & !ports[p].frames[f].lost
      -> owner_holds_entry(p, f)
  end end;

invariant "every parked entry belongs to its owner frame"
  forall b: bank_t do forall e: entry_t do
    fronts[b].entries[e].state = Parked & fronts[b].entries[e].owned -> owner_in_step(b, e)
  end end;

invariant "every insert is answered exactly once"
  forall p: port_t do forall f: frame_t do
    ports[p].frames[f].step = InsertWait -> insert_holders(p, f) = 1
  end end;

-- The end FIFO is sized for one end per entry and one port reset end per
-- port. That count is checked in a variant run.
function frame_ends(b: bank_t): count_t;
var n: count_t;
begin
  n := 0;
  for i: end_t do
    if i < fronts[b].end_count then
      if fronts[b].ends[i].kind != EndReset then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

invariant "a front holds at most one end per entry"
  END_CLAIM = 0 | forall b: bank_t do frame_ends(b) <= ENTRY_COUNT end;

-- The liveness pass doubles the run time, so it is a variant run. Without
-- it a stop short of the end of a run is still found as a deadlock.
liveness "every state can reach the end of a run"
  REACH_END = 0 | quiescent();

-- ============================================================================
-- Scenarios that every run of the design must reach
-- ============================================================================

function end_refused(b: bank_t): boolean;
begin
  return fronts[b].end_count > 0 & fronts[b].ends[0].kind != EndReset & !end_matches(b);
end;

cover "a key waits on an entry in progress"
  exists b: bank_t do fronts[b].wait_count > 0 end;

cover "a key is refused because every entry is in use"
  exists b: bank_t do
    switch_keys[b].valid & fronts[b].wait_count < WAIT_COUNT & !key_ready(b)
  end;

cover "a key is refused because the waiting keys are full"
  exists b: bank_t do switch_keys[b].valid & fronts[b].wait_count = WAIT_COUNT end;

cover "an end reaches a front that refuses keys"
  exists b: bank_t do switch_keys[b].valid & !key_ready(b) & fronts[b].end_count > 0 end;

cover "the end FIFO is full"
  exists b: bank_t do fronts[b].end_count = END_DEPTH end;

cover "an entry and its parked image pass to a waiting key"
  exists b: bank_t do exists e: entry_t do fronts[b].entries[e].state = HandOver end end;

cover "waiting keys are answered with the hit"
  exists b: bank_t do exists e: entry_t do
    fronts[b].entries[e].state = Walk & first_waiter(b, e) < WAIT_COUNT
  end end;

cover "an insert result answers waiting keys"
  exists b: bank_t do exists e: entry_t do
    fronts[b].entries[e].state = InsertSent & first_waiter(b, e) < WAIT_COUNT
  end end;

cover "an end fails the owner check"
  exists b: bank_t do end_refused(b) end;

cover "an insert end fails the owner check"
  exists b: bank_t do end_refused(b) & fronts[b].ends[0].kind = EndInsert end;

cover "a key of an older generation reaches its front"
  exists b: bank_t do switch_keys[b].valid & key_stale(b) end;

cover "a lookup loses its owner to a port reset"
  exists b: bank_t do exists e: entry_t do
    fronts[b].entries[e].state = LookupSent & !fronts[b].entries[e].owned
  end end;

cover "an insert loses its owner to a port reset"
  exists b: bank_t do exists e: entry_t do
    fronts[b].entries[e].state = InsertSent & !fronts[b].entries[e].owned
  end end;

cover "a cancel waits for the request path"
  exists b: bank_t do exists e: entry_t do fronts[b].entries[e].state = CancelDue end end;

cover "a lookup waits for the request path"
  exists b: bank_t do exists e: entry_t do fronts[b].entries[e].state = LookupDue end end;

cover "a response waits for an answer register"
  exists b: bank_t do engines[b].response_count > 0 & response_blocked(b) end;

cover "an answer of an older generation is on its way"
  exists b: bank_t do exists p: port_t do
    fronts[b].answers[p].valid & fronts[b].answers[p].gen != ports[p].gen
  end end;

cover "a response of an older epoch is on its way"
  exists b: bank_t do
    engines[b].response_count > 0 & engines[b].responses[0].epoch != fronts[b].epoch
  end;

cover "an insert is lost to a bank reset"
  exists b: bank_t do exists e: entry_t do fronts[b].entries[e].state = InsertLost end end;

cover "a key arrives while its bank is down"
  exists b: bank_t do switch_keys[b].valid & fronts[b].down end;

cover "the pending table is full"
  exists b: bank_t do
    engines[b].response_count > 0 & engines[b].responses[0].kind = LookupResult
    & engines[b].responses[0].outcome = OutcomeFull
  end;

cover "a flow end of the current epoch is on its way"
  exists b: bank_t do
    engines[b].response_count > 0 & engines[b].responses[0].kind = FlowEnd
    & engines[b].responses[0].epoch = fronts[b].epoch
  end;

cover "a window result returns for a dropped frame"
  compare_count > 0 & ports[compares[0].port].frames[compares[0].seq].step = Dropped;

-- Sweep scenarios, reached only in runs with a sweep
cover "a sweep done is on its way"
  SWEEPS = 0 | exists b: bank_t do
    engines[b].response_count > 0 & engines[b].responses[0].kind = SweepDone
    & engines[b].responses[0].epoch = fronts[b].epoch
  end;

cover "a sweep done of an older epoch is on its way"
  SWEEPS = 0 | exists b: bank_t do
    engines[b].response_count > 0 & engines[b].responses[0].kind = SweepDone
    & engines[b].responses[0].epoch != fronts[b].epoch
  end;
