-- ============================================================================
-- bank_pipeline.m  Cycle model of the bank engine pipeline
-- ============================================================================
--
-- The bucket is cut to two ways. Words 0 and 1 hold the signatures (lane 0
-- only), word 2 holds application and timestamp lanes as word 4 and 5 do in
-- the real bucket. One rule is one sram_clk cycle of the engine, the other
-- rules are the core side (requests, response ready, link reset, tick).

const
  NB      : 2;     -- buckets
  WAYS    : 2;
  WORDS   : 3;
  AGEWORD : 2;
  LANES   : 4;
  NSIG    : 2;
  TSM     : 2;     -- timestamps modulo TSM
  THETA   : 1;
  P       : 2;     -- pending table entries
  Q       : 4;     -- write queue words
  NBUF    : 2;     -- bucket read buffers
  L       : 1;     -- read issue to merge, cycles
  D       : 2;     -- cycles after a write in which a read of its lanes is undefined
  H       : 3;     -- issued-write history, L + D
  RQ      : 1;     -- request FIFO
  OQ      : 2;     -- operation queue between issue and execute
  K       : 2;     -- lookups between forced sweep visits
  SEQN    : 4;
  UNDEF   : 3;

type
  Bucket   : 0..NB-1;
  WordIx   : 0..WORDS-1;
  LaneIx   : 0..LANES-1;
  LaneVal  : 0..UNDEF;
  Word     : array [LaneIx] of LaneVal;
  Image    : array [WordIx] of Word;
  Mask     : array [LaneIx] of boolean;
  Group    : array [WordIx] of Mask;
  PendIx   : 0..P-1;
  BufIx    : 0..NBUF-1;
  Seq      : 0..SEQN-1;
  Ts       : 0..TSM-1;
  SigVal   : 1..NSIG;
  WayIx    : 0..WAYS-1;
  OpKind   : enum { LOOKUP, INSERT, CANCEL, SWEEP, VISIT };
  RespKind : enum { R_LOOKUP, R_INSERT, R_FLOWEND, R_DONE };
  XState   : enum { XI, XK, XD, XC, XE };   -- idle, check, choose, commit, emit
  Mode     : enum { COLLIDE, SWEEPS, SPREAD };

  WriteEntry : record
    bucket : Bucket;
    word   : WordIx;
    mask   : Mask;
    data   : Word;
  end;

  Request : record
    op     : OpKind;
    bucket : Bucket;
    sig    : SigVal;
    pend   : PendIx;
    now    : Ts;
    seq    : Seq;
    epoch  : boolean;
  end;

  Op : record
    kind   : OpKind;
    bucket : Bucket;
    sig    : SigVal;
    pend   : PendIx;
    now    : Ts;
    seq    : Seq;
    epoch  : boolean;
    buf    : BufIx;
    last   : boolean;
  end;

  Response : record
    kind   : RespKind;
    seq    : Seq;
    epoch  : boolean;
    parked : boolean;
    pend   : PendIx;
    sig    : SigVal;
    bucket : Bucket;
  end;

var
  -- core side
  mode       : Mode;
  env_epoch  : boolean;
  env_now    : Ts;
  env_out    : 0..SEQN;
  env_parked : array [PendIx] of record valid : boolean; sig : SigVal; bucket : Bucket; end;
  env_sweep  : boolean;
  down       : boolean;
  down_seen  : boolean;
  down_reg   : boolean;             -- the engine acts on a link reset one cycle late

  -- request FIFO
  reqq : array [0..RQ-1] of Request;
  reqn : 0..RQ;

  -- issue stage
  rd_active : boolean;
  rd_urgent : boolean;             -- a lookup's or a forced visit's read, which holds writes back
  rd_buf    : BufIx;
  rd_bucket : Bucket;
  rd_word   : WordIx;
  sw_active : boolean;
  sw_bucket : Bucket;
  sw_now    : Ts;
  sw_epoch  : boolean;
  sw_count  : 0..K;
  sw_rewind : boolean;             -- no sweep start since the current visit started
  last_write: boolean;
  burst_left: 0..Q/2;

  opq : array [0..OQ-1] of Op;
  opn : 0..OQ;

  bufs : array [BufIx] of record
    busy    : boolean;
    void    : boolean;              -- its visit was abandoned, so its operation is dropped
    stale   : boolean;              -- a commit rewrote it, so its arrival checks are void
    bucket  : Bucket;
    arrived : array [WordIx] of boolean;
    data    : Image;
  end;

  retp : array [1..L] of record valid : boolean; buf : BufIx; word : WordIx; data : Word; end;

  -- SRAM array, and cycles left in which a read of a written lane is undefined
  sram   : array [Bucket] of Image;
  recent : array [Bucket] of array [WordIx] of array [LaneIx] of 0..D;

  -- write queue (entry 0 oldest) and issued-write history (entry 1 newest)
  wq   : array [0..Q-1] of WriteEntry;
  wqn  : 0..Q;
  held : record valid : boolean; w : WriteEntry; end;   -- second word of a group, pushed a cycle late
  hist : array [1..H] of record valid : boolean; w : WriteEntry; end;

  pend : array [PendIx] of record valid : boolean; bucket : Bucket; image : Image; end;

  -- execute stage
  x_state  : XState;
  x_op     : Op;
  x_image  : Image;
  x_valid  : boolean;             -- insert found its parked image
  x_gmask  : Group;
  x_gdata  : Image;
  x_park   : boolean;
  x_pidx   : PendIx;
  x_ends   : 0..WAYS;             -- flow end responses still to send
  x_result : boolean;             -- result or done response still to send
  x_rkind  : RespKind;
  x_parked : boolean;

  resp : record valid : boolean; r : Response; end;

  golden : array [Bucket] of Image;

  -- cycles with work waiting and no step taken
  stall : 0..2;

-- ----------------------------------------------------------------------------
-- helpers
-- ----------------------------------------------------------------------------

function age(now : Ts; ts : LaneVal) : Ts;
begin
  return (now + TSM - ts) % TSM;
end;

function way_app(im : Image; v : WayIx) : LaneVal;
begin
  return im[AGEWORD][2 * v];
end;

function way_ts(im : Image; v : WayIx) : LaneVal;
begin
  return im[AGEWORD][2 * v + 1];
end;

function image_defined(im : Image) : boolean;
begin
  for w : WordIx do
    for l : LaneIx do
      if im[w][l] = UNDEF then return false; endif;
    endfor;
  endfor;
  return true;
end;

procedure apply_group(var im : Image; gm : Group; gd : Image);
begin
  for w : WordIx do
    for l : LaneIx do
      if gm[w][l] then im[w][l] := gd[w][l]; endif;
    endfor;
  endfor;
end;

function group_words(gm : Group) : 0..WORDS;
var n : 0..WORDS;
begin
  n := 0;
  for w : WordIx do
    if exists l : LaneIx do gm[w][l] endexists then n := n + 1; endif;
  endfor;
  return n;
end;

procedure clear_group(var gm : Group; var gd : Image);
begin
  for w : WordIx do
    for l : LaneIx do
      gm[w][l] := false;
      gd[w][l] := 0;
    endfor;
  endfor;
end;

-- the pass covers the buckets that the core side uses
function sweep_last() : Bucket;
begin
  if mode = SPREAD then return NB - 1; else return 0; endif;
end;

-- lower every outstanding sequence number after the oldest result left
procedure rebase();
begin
  for i : 0..RQ-1 do
    if i < reqn & (reqq[i].op = LOOKUP | reqq[i].op = INSERT) then
      reqq[i].seq := reqq[i].seq - 1;
    endif;
  endfor;
  for i : 0..OQ-1 do
    if i < opn & (opq[i].kind = LOOKUP | opq[i].kind = INSERT) then
      opq[i].seq := opq[i].seq - 1;
    endif;
  endfor;
  -- the executing operation, unless its result has already left
  if x_state != XI & (x_op.kind = LOOKUP | x_op.kind = INSERT)
     & (x_state = XK | x_state = XD | x_result) then
    x_op.seq := x_op.seq - 1;
  endif;
  env_out := env_out - 1;
end;

procedure clear_x();
begin
  x_state := XI;
  undefine x_op;
  undefine x_image;
  undefine x_gmask;
  undefine x_gdata;
  undefine x_pidx;
  undefine x_rkind;
  x_valid  := false;
  x_park   := false;
  x_ends   := 0;
  x_result := false;
  x_parked := false;
end;

-- ----------------------------------------------------------------------------
-- execute stage decisions
-- ----------------------------------------------------------------------------

procedure decide();
var
  im      : Image;
  hit     : boolean;
  h       : WayIx;
  found   : boolean;
  v       : WayIx;
  eviction: boolean;
  expired : boolean;
  oldest  : Ts;
begin
  clear_group(x_gmask, x_gdata);
  im := x_image;
  x_ends := 0;
  x_park := false;
  x_parked := false;
  x_result := false;

  switch x_op.kind
  case LOOKUP:
    hit := false;
    for w : WayIx do
      if way_app(im, w) != 0 & im[w][0] = x_op.sig then
        if age(x_op.now, way_ts(im, w)) < THETA then
          if !hit then hit := true; h := w; endif;
        else
          x_gmask[AGEWORD][2 * w] := true;
          x_gdata[AGEWORD][2 * w] := 0;
          x_ends := x_ends + 1;
        endif;
      endif;
    endfor;
    if hit then
      x_gmask[AGEWORD][2 * h + 1] := true;
      x_gdata[AGEWORD][2 * h + 1] := x_op.now;
    else
      for p : PendIx do
        if !x_park & !pend[p].valid then x_park := true; x_pidx := p; endif;
      endfor;
    endif;
    x_parked := x_park;
    x_result := true;
    x_rkind := R_LOOKUP;

  case INSERT:
    x_result := true;
    x_rkind := R_INSERT;
    if x_valid then
      found := false;
      for w : WayIx do
        if !found & way_app(im, w) != 0 & im[w][0] = x_op.sig then found := true; v := w; endif;
      endfor;
      for w : WayIx do
        if !found & way_app(im, w) = 0 then found := true; v := w; endif;
      endfor;
      expired := false;
      for w : WayIx do
        if !found & age(x_op.now, way_ts(im, w)) >= THETA then found := true; v := w; expired := true; endif;
      endfor;
      eviction := false;
      if !found then
        oldest := 0;
        for w : WayIx do
          if !found | age(x_op.now, way_ts(im, w)) > oldest then
            found := true; v := w; oldest := age(x_op.now, way_ts(im, w));
          endif;
        endfor;
        eviction := true;
      endif;
      if expired | eviction then x_ends := 1; endif;
      x_gmask[v][0] := true;
      x_gdata[v][0] := x_op.sig;
      x_gmask[AGEWORD][2 * v] := true;
      x_gdata[AGEWORD][2 * v] := 1;
      x_gmask[AGEWORD][2 * v + 1] := true;
      x_gdata[AGEWORD][2 * v + 1] := x_op.now;
    endif;

  case CANCEL:

  case VISIT:
    for w : WayIx do
      if way_app(im, w) != 0 & age(x_op.now, way_ts(im, w)) >= THETA then
        x_gmask[AGEWORD][2 * w] := true;
        x_gdata[AGEWORD][2 * w] := 0;
        x_ends := x_ends + 1;
      endif;
    endfor;
    x_result := x_op.last;
    x_rkind := R_DONE;
  endswitch;
end;

-- ----------------------------------------------------------------------------
-- one sram_clk cycle
-- ----------------------------------------------------------------------------

procedure cycle(resp_ready : boolean);
var
  flush       : boolean;
  read_want   : boolean;
  issue_write : boolean;
  issue_read  : boolean;
  wr          : WriteEntry;
  rdata       : Word;
  rd_free     : boolean;
  free_buf    : boolean;
  nb          : BufIx;
  commit      : boolean;
  arrive      : boolean;
  a_buf       : BufIx;
  a_word      : WordIx;
  merged      : Word;
  load        : boolean;
  pop_req     : boolean;
  push_op     : boolean;
  new_op      : Op;
  start_read  : boolean;
  start_sweep : boolean;
  visit       : boolean;
  head        : Op;
  put_resp    : boolean;
  hold        : boolean;
  full        : boolean;
  burst_start : boolean;
  abandon     : boolean;
  skip        : boolean;
  run_end     : boolean;
  free_done   : boolean;
  forced      : boolean;
  first       : boolean;
  early       : boolean;
  checked     : boolean;
  new_resp    : Response;
  qi          : 0..Q;
  work        : boolean;
  progress    : boolean;
  env_wait    : boolean;
begin
  flush := down_reg;
  if flush then down_seen := true; endif;
  work := reqn > 0 | opn > 0 | x_state != XI | wqn > 0 | held.valid | rd_active | sw_active | resp.valid
        | exists k : 1..L do retp[k].valid endexists;
  env_wait := resp.valid & !resp_ready;
  progress := flush | (resp.valid & resp_ready);

  -- response transfer to the core side
  if resp.valid & resp_ready & !down then
    assert resp.r.epoch = env_epoch "response of an abandoned request";
    if resp.r.kind = R_LOOKUP | resp.r.kind = R_INSERT then
      assert resp.r.seq = 0 "result out of request order";
      if resp.r.kind = R_LOOKUP & resp.r.parked then
        env_parked[resp.r.pend].valid := true;
        env_parked[resp.r.pend].sig := resp.r.sig;
        env_parked[resp.r.pend].bucket := resp.r.bucket;
      endif;
      rebase();
    elsif resp.r.kind = R_DONE then
      assert env_sweep "sweep done without a pass";
      env_sweep := false;
    endif;
    resp.valid := false;
    undefine resp.r;
  endif;

  free_buf := false;
  for b : BufIx do
    if !free_buf & !bufs[b].busy then free_buf := true; nb := b; endif;
  endfor;

  -- slot scheduler: writes wait while a lookup heads the request queue or
  -- reads, and while a forced visit reads, until the queue has no room for
  -- a group of two; a full queue writes a burst of Q/2. A free visit reads
  -- only in the slots that queued writes leave free. A read may still
  -- issue in the flush cycle, and its word is dropped.
  read_want := rd_active;
  hold := (rd_active & rd_urgent) | (reqn > 0 & reqq[0].op = LOOKUP);
  full := wqn > Q - 2;
  burst_start := hold & burst_left = 0 & full;
  issue_write := wqn > 0 & (!hold | burst_start | burst_left > 0);
  issue_read := !issue_write & read_want & !last_write;
  run_end := issue_read & rd_word = WORDS - 2;
  free_done := run_end & !rd_urgent;

  -- execute stage commit condition, from the start-of-cycle state
  commit := !flush & x_state = XC & !held.valid & wqn + group_words(x_gmask) <= Q;

  -- merge of the arriving read word with history, queue and this cycle's commit
  arrive := !flush & retp[L].valid;
  if arrive then
    a_buf := retp[L].buf;
    a_word := retp[L].word;
    merged := retp[L].data;
    for k := H to 1 by -1 do
      if hist[k].valid & hist[k].w.bucket = bufs[a_buf].bucket & hist[k].w.word = a_word then
        for l : LaneIx do
          if hist[k].w.mask[l] then merged[l] := hist[k].w.data[l]; endif;
        endfor;
      endif;
    endfor;
    for i : 0..Q-1 do
      if i < wqn then
        if wq[i].bucket = bufs[a_buf].bucket & wq[i].word = a_word then
          for l : LaneIx do
            if wq[i].mask[l] then merged[l] := wq[i].data[l]; endif;
          endfor;
        endif;
      endif;
    endfor;
    if held.valid then
      if held.w.bucket = bufs[a_buf].bucket & held.w.word = a_word then
        for l : LaneIx do
          if held.w.mask[l] then merged[l] := held.w.data[l]; endif;
        endfor;
      endif;
    endif;
    if commit & x_op.bucket = bufs[a_buf].bucket then
      for l : LaneIx do
        if x_gmask[a_word][l] then merged[l] := x_gdata[a_word][l]; endif;
      endfor;
    endif;
  endif;

  -- SRAM read, sampled before this cycle's write
  if issue_read then
    assert !last_write "read issued right after a write";
    for l : LaneIx do
      if recent[rd_bucket][rd_word][l] > 0 then
        rdata[l] := UNDEF;
      else
        rdata[l] := sram[rd_bucket][rd_word][l];
      endif;
    endfor;
  endif;

  -- issue stage choice; a lookup takes the read port from a free visit
  -- that has not issued its last read
  rd_free := !rd_active | run_end;
  pop_req := false;
  push_op := false;
  start_read := false;
  start_sweep := false;
  visit := false;
  abandon := false;
  forced := false;
  if !flush & opn < OQ then
    if sw_active & rd_free & free_buf & (reqn = 0 | sw_count = K) then
      visit := true;
      forced := sw_count = K;
      push_op := true;
      start_read := true;
      new_op.kind := VISIT;
      new_op.bucket := sw_bucket;
      new_op.now := sw_now;
      new_op.epoch := sw_epoch;
      new_op.buf := nb;
      new_op.last := sw_bucket = sweep_last();
    elsif reqn > 0 then
      switch reqq[0].op
      case LOOKUP:
        if (rd_free | !rd_urgent) & free_buf then
          pop_req := true; push_op := true; start_read := true;
          abandon := rd_active & !rd_urgent & !run_end;
        endif;
      case INSERT, CANCEL:
        pop_req := true; push_op := true;
      case SWEEP:
        pop_req := true; start_sweep := true;
      endswitch;
      if push_op then
        new_op.kind := reqq[0].op;
        new_op.bucket := reqq[0].bucket;
        new_op.epoch := reqq[0].epoch;
        new_op.last := false;
        if reqq[0].op != LOOKUP then new_op.pend := reqq[0].pend; endif;
        if reqq[0].op != CANCEL then
          new_op.sig := reqq[0].sig;
          new_op.now := reqq[0].now;
          new_op.seq := reqq[0].seq;
        endif;
        if start_read then new_op.buf := nb; endif;
      endif;
    endif;
  endif;

  -- the operation of an abandoned visit leaves the queue unexecuted
  skip := !flush & opn > 0;
  if skip then
    skip := opq[0].kind = VISIT;
  endif;
  if skip then
    skip := bufs[opq[0].buf].void;
  endif;

  -- execute stage load, from the start-of-cycle state
  load := false;
  if !flush & !skip & x_state = XI & opn > 0 then
    head := opq[0];
    if head.kind = LOOKUP | head.kind = VISIT then
      -- words are read age word first, and the last one loads in its
      -- arrival cycle, taken from the merge
      load := forall w : WordIx do bufs[head.buf].arrived[w] endforall
            | (arrive & a_buf = head.buf & a_word = WORDS - 2
               & forall w : WordIx do w = WORDS - 2 | bufs[head.buf].arrived[w] endforall);
    else
      load := true;
    endif;
  endif;

  -- choose: a lookup sends its result now when the output is free and its
  -- commit follows in the next cycle; its flow ends follow the result
  early := false;
  if !flush & x_state = XD then
    decide();
    if !down & !resp.valid & x_op.kind = LOOKUP
       & wqn + group_words(x_gmask) <= Q then
      early := true;
      new_resp.kind := R_LOOKUP;
      new_resp.epoch := x_op.epoch;
      new_resp.bucket := x_op.bucket;
      new_resp.seq := x_op.seq;
      new_resp.sig := x_op.sig;
      new_resp.parked := x_park;
      if x_park then new_resp.pend := x_pidx; endif;
    endif;
  endif;

  -- response register, loaded in the commit cycle already when it is free
  put_resp := false;
  if !flush & !resp.valid & (x_ends > 0 | x_result) & (x_state = XE | commit) then
    put_resp := true;
    new_resp.epoch := x_op.epoch;
    new_resp.bucket := x_op.bucket;
    new_resp.parked := false;
    if x_ends > 0 & !(x_result & x_rkind = R_LOOKUP) then
      new_resp.kind := R_FLOWEND;
    else
      new_resp.kind := x_rkind;
      if x_rkind = R_LOOKUP | x_rkind = R_INSERT then
        new_resp.seq := x_op.seq;
        new_resp.sig := x_op.sig;
      endif;
      if x_rkind = R_LOOKUP then
        new_resp.parked := x_parked;
        if x_parked then new_resp.pend := x_pidx; endif;
      endif;
    endif;
  endif;

  progress := progress | issue_write | issue_read | arrive | load | skip | push_op | pop_req | held.valid
            | start_sweep | commit | put_resp | (x_state = XD) | (x_state = XK);
  if work & !progress & !env_wait then
    assert stall < 2 "engine stalled with work waiting";
    stall := stall + 1;
  else
    stall := 0;
  endif;

  -- ------------------------------------------------------------------ edge

  -- commit: golden table, parked images, arrived buffer words, write queue
  if commit then
    apply_group(golden[x_op.bucket], x_gmask, x_gdata);
    for p : PendIx do
      if pend[p].valid & pend[p].bucket = x_op.bucket then
        apply_group(pend[p].image, x_gmask, x_gdata);
      endif;
    endfor;
    -- a commit that writes takes its whole image into every busy buffer
    -- of the bucket; words that arrive later overwrite theirs
    if group_words(x_gmask) > 0 then
      for b : BufIx do
        if bufs[b].busy & bufs[b].bucket = x_op.bucket then
          bufs[b].data := x_image;
          apply_group(bufs[b].data, x_gmask, x_gdata);
          bufs[b].stale := true;
        endif;
      endfor;
    endif;
    if x_park then
      pend[x_pidx].valid := true;
      pend[x_pidx].bucket := x_op.bucket;
      pend[x_pidx].image := x_image;
      apply_group(pend[x_pidx].image, x_gmask, x_gdata);
    endif;
    if (x_op.kind = INSERT | x_op.kind = CANCEL) & pend[x_op.pend].valid then
      pend[x_op.pend].valid := false;
      undefine pend[x_op.pend].bucket;
      undefine pend[x_op.pend].image;
    endif;
  endif;

  -- write issue: queue head to SRAM and history
  for k := H to 1 by -1 do
    if k >= 2 then hist[k] := hist[k - 1]; endif;
  endfor;
  hist[1].valid := false;
  undefine hist[1].w;
  for b : Bucket do
    for w : WordIx do
      for l : LaneIx do
        if recent[b][w][l] > 0 then recent[b][w][l] := recent[b][w][l] - 1; endif;
      endfor;
    endfor;
  endfor;
  if issue_write then
    wr := wq[0];
    for l : LaneIx do
      if wr.mask[l] then
        sram[wr.bucket][wr.word][l] := wr.data[l];
        recent[wr.bucket][wr.word][l] := D;
      endif;
    endfor;
    hist[1].valid := true;
    hist[1].w := wr;
    for i : 0..Q-2 do
      wq[i] := wq[i + 1];
    endfor;
    undefine wq[Q - 1];
    wqn := wqn - 1;
  endif;
  for k := H to 1 by -1 do
    if !hist[k].valid then undefine hist[k].w; endif;
  endfor;
  if held.valid then
    wq[wqn] := held.w;
    wqn := wqn + 1;
    held.valid := false;
    undefine held.w;
  endif;
  if commit then
    first := true;
    for w : WordIx do
      if exists l : LaneIx do x_gmask[w][l] endexists then
        undefine wr;
        wr.bucket := x_op.bucket;
        wr.word := w;
        wr.mask := x_gmask[w];
        for l : LaneIx do
          if x_gmask[w][l] then wr.data[l] := x_gdata[w][l]; else wr.data[l] := 0; endif;
        endfor;
        if first then
          wq[wqn] := wr;
          wqn := wqn + 1;
          first := false;
        else
          held.valid := true;
          held.w := wr;
        endif;
      endif;
    endfor;
  endif;
  last_write := issue_write;
  if burst_start then
    burst_left := Q / 2 - 1;
  elsif burst_left > 0 & issue_write then
    burst_left := burst_left - 1;
  elsif wqn = 0 then
    burst_left := 0;
  endif;

  -- read return pipeline and merge into the buffer
  if arrive then
    bufs[a_buf].data[a_word] := merged;
    bufs[a_buf].arrived[a_word] := true;
  endif;
  for k := L to 1 by -1 do
    if k >= 2 then retp[k] := retp[k - 1]; endif;
  endfor;
  retp[1].valid := issue_read;
  if issue_read then
    retp[1].buf := rd_buf;
    retp[1].word := rd_word;
    retp[1].data := rdata;
    if rd_word = WORDS - 2 then
      rd_active := false;
      rd_urgent := false;
      undefine rd_buf; undefine rd_bucket; undefine rd_word;
    elsif rd_word = WORDS - 1 then
      rd_word := 0;
    else
      rd_word := rd_word + 1;
    endif;
  endif;
  for k := 1 to L do
    if !retp[k].valid then undefine retp[k].buf; undefine retp[k].word; undefine retp[k].data; endif;
  endfor;

  -- execute stage
  if skip then
    bufs[opq[0].buf].busy := false;
    for i : 0..OQ-2 do
      opq[i] := opq[i + 1];
    endfor;
    undefine opq[OQ - 1];
    opn := opn - 1;
  endif;
  if load then
    x_op := head;
    x_valid := false;
    checked := false;
    switch head.kind
    case LOOKUP, VISIT:
      checked := !bufs[head.buf].stale;
      x_image := bufs[head.buf].data;
      assert image_defined(x_image) "undefined lane reached the compare";
      assert x_image = golden[head.bucket] "bucket image differs from the table";
      bufs[head.buf].busy := false;
      undefine bufs[head.buf];
      bufs[head.buf].busy := false;
    case INSERT:
      if pend[head.pend].valid then
        x_valid := true;
        x_image := pend[head.pend].image;
        x_op.bucket := pend[head.pend].bucket;
        assert x_image = golden[pend[head.pend].bucket] "parked image differs from the table";
      endif;
    else
    endswitch;
    for i : 0..OQ-2 do
      opq[i] := opq[i + 1];
    endfor;
    undefine opq[OQ - 1];
    opn := opn - 1;
    -- checks made on arrival skip the check cycle
    if checked then x_state := XD; else x_state := XK; endif;
  elsif x_state = XK & !flush then
    x_state := XD;
  elsif x_state = XD & !flush then
    x_state := XC;
    if early then
      resp.valid := true;
      resp.r := new_resp;
      x_result := false;
    endif;
  else
    if commit then
      if x_ends > 0 | x_result then
        x_state := XE;
        undefine x_image;
        undefine x_gmask;
        undefine x_gdata;
        x_valid := false;
        x_park := false;
      else
        clear_x();
      endif;
    endif;
    if put_resp then
      resp.valid := true;
      resp.r := new_resp;
      if new_resp.kind = R_FLOWEND then
        x_ends := x_ends - 1;
      else
        x_result := false;
      endif;
      if x_ends = 0 & !x_result then clear_x(); endif;
    endif;
  endif;

  -- issue stage
  if push_op then
    opq[opn] := new_op;
    opn := opn + 1;
  endif;
  if start_sweep then
    sw_active := true;
    sw_bucket := 0;
    sw_now := reqq[0].now;
    sw_epoch := reqq[0].epoch;
    sw_count := 0;
    sw_rewind := false;
  endif;
  if pop_req then
    for i : 0..RQ-1 do
      if i < RQ - 1 then reqq[i] := reqq[i + 1]; endif;
    endfor;
    undefine reqq[RQ - 1];
    reqn := reqn - 1;
  endif;
  -- The lookup count restarts when a free visit finishes its reads or a
  -- forced visit starts. An abandoned visit is made again unless a sweep
  -- start has restarted the pass; its operation is the only one with its
  -- buffer.
  if free_done | forced then
    sw_count := 0;
  elsif start_read & !visit & sw_active & sw_count < K then
    sw_count := sw_count + 1;
  endif;
  if abandon then
    bufs[rd_buf].void := true;
    if sw_rewind then
      for i : 0..OQ-1 do
        if i < opn then
          if opq[i].kind = VISIT & opq[i].buf = rd_buf then
            sw_bucket := opq[i].bucket;
            sw_now := opq[i].now;
            sw_epoch := opq[i].epoch;
          endif;
        endif;
      endfor;
      sw_active := true;
    endif;
  endif;
  if start_read then
    rd_active := true;
    rd_urgent := !visit | forced;
    rd_buf := nb;
    rd_bucket := new_op.bucket;
    rd_word := AGEWORD;
    bufs[nb].busy := true;
    bufs[nb].void := false;
    bufs[nb].stale := false;
    bufs[nb].bucket := new_op.bucket;
    for w : WordIx do bufs[nb].arrived[w] := false; endfor;
  endif;
  if visit then
    sw_rewind := true;
    if sw_bucket = sweep_last() then
      sw_active := false;
      undefine sw_bucket; undefine sw_now; undefine sw_epoch;
    else
      sw_bucket := sw_bucket + 1;
    endif;
  endif;

  -- link reset from the core side: abandon everything but the writes
  if flush then
    rd_active := false;
    rd_urgent := false;
    undefine rd_buf; undefine rd_bucket; undefine rd_word;
    sw_active := false;
    undefine sw_bucket; undefine sw_now; undefine sw_epoch;
    sw_count := 0;
    sw_rewind := false;
    opn := 0;
    undefine opq;
    for b : BufIx do
      undefine bufs[b];
      bufs[b].busy := false;
    endfor;
    for k := 1 to L do
      retp[k].valid := false;
      undefine retp[k].buf; undefine retp[k].word; undefine retp[k].data;
    endfor;
    for p : PendIx do
      pend[p].valid := false;
      undefine pend[p].bucket;
      undefine pend[p].image;
    endfor;
    clear_x();
    resp.valid := false;
    undefine resp.r;
  endif;
  for b : BufIx do
    if !bufs[b].busy then undefine bufs[b]; bufs[b].busy := false; endif;
  endfor;
  -- the rewind flag matters only while a free visit reads, and the lookup
  -- count only while a pass runs or may be rewound
  sw_rewind := sw_rewind & rd_active & !rd_urgent;
  if !sw_active & !sw_rewind then sw_count := 0; endif;
  down_reg := down;
end;

-- ----------------------------------------------------------------------------
-- rules
-- ----------------------------------------------------------------------------

-- the response FIFO may refuse in any cycle, except in the two-bucket runs
ruleset ready : boolean do
  rule "sram_clk cycle"
    ready | mode != SPREAD
  ==>
  begin
    cycle(ready);
  end;
end;

ruleset b : Bucket; s : SigVal do
  rule "core sends lookup"
    !down & reqn < RQ & env_out < SEQN
        & (mode = COLLIDE | s = 1) & (mode = SPREAD | b = 0)
  ==>
  begin
    undefine reqq[reqn];
    reqq[reqn].op := LOOKUP;
    reqq[reqn].bucket := b;
    reqq[reqn].sig := s;
    reqq[reqn].now := env_now;
    reqq[reqn].seq := env_out;
    reqq[reqn].epoch := env_epoch;
    reqn := reqn + 1;
    env_out := env_out + 1;
  end;
end;

ruleset p : PendIx do
  rule "core sends insert"
    !down & reqn < RQ & env_out < SEQN & env_parked[p].valid
  ==>
  begin
    undefine reqq[reqn];
    reqq[reqn].op := INSERT;
    reqq[reqn].bucket := env_parked[p].bucket;
    reqq[reqn].sig := env_parked[p].sig;
    reqq[reqn].pend := p;
    reqq[reqn].now := env_now;
    reqq[reqn].seq := env_out;
    reqq[reqn].epoch := env_epoch;
    reqn := reqn + 1;
    env_out := env_out + 1;
    env_parked[p].valid := false;
    undefine env_parked[p].sig;
    undefine env_parked[p].bucket;
  end;

  rule "core sends cancel"
    !down & reqn < RQ & env_parked[p].valid
  ==>
  begin
    undefine reqq[reqn];
    reqq[reqn].op := CANCEL;
    reqq[reqn].bucket := env_parked[p].bucket;
    reqq[reqn].pend := p;
    reqq[reqn].epoch := env_epoch;
    reqn := reqn + 1;
    env_parked[p].valid := false;
    undefine env_parked[p].sig;
    undefine env_parked[p].bucket;
  end;
end;

rule "core tick starts a sweep pass"
  mode = SWEEPS & !down & reqn < RQ & !env_sweep
==>
begin
  env_now := (env_now + 1) % TSM;
  undefine reqq[reqn];
  reqq[reqn].op := SWEEP;
  reqq[reqn].now := env_now;
  reqq[reqn].epoch := env_epoch;
  reqn := reqn + 1;
  env_sweep := true;
end;

rule "core reset takes the link down"
  mode != SPREAD & !down
==>
begin
  down := true;
  down_seen := false;
  env_epoch := !env_epoch;
  env_out := 0;
  env_sweep := false;
  for p : PendIx do
    env_parked[p].valid := false;
    undefine env_parked[p].sig;
    undefine env_parked[p].bucket;
  endfor;
  reqn := 0;
  undefine reqq;
end;

rule "link comes back"
  down & down_seen
==>
begin
  down := false;
  down_seen := false;
end;

ruleset m : Mode do
startstate
begin
  mode := m;
  env_epoch := false;
  env_now := 0;
  env_out := 0;
  env_sweep := false;
  for p : PendIx do env_parked[p].valid := false; endfor;
  down := false;
  down_seen := false;
  down_reg := false;
  reqn := 0;
  rd_active := false;
  rd_urgent := false;
  sw_active := false;
  sw_count := 0;
  sw_rewind := false;
  last_write := false;
  burst_left := 0;
  opn := 0;
  for b : BufIx do bufs[b].busy := false; endfor;
  for k := 1 to L do retp[k].valid := false; endfor;
  for b : Bucket do
    for w : WordIx do
      for l : LaneIx do
        sram[b][w][l] := 0;
        golden[b][w][l] := 0;
        recent[b][w][l] := 0;
      endfor;
    endfor;
  endfor;
  wqn := 0;
  held.valid := false;
  for k := 1 to H do hist[k].valid := false; endfor;
  for p : PendIx do pend[p].valid := false; endfor;
  clear_x();
  resp.valid := false;
  stall := 0;
end;
end;

-- ----------------------------------------------------------------------------
-- properties
-- ----------------------------------------------------------------------------

invariant "parked image equals the bucket after every write"
  forall p : PendIx do
    pend[p].valid -> pend[p].image = golden[pend[p].bucket]
  endforall;

-- a parked entry belongs to the core side, or its answer or its insert or
-- cancel is on the way, or a link reset not yet seen by the engine will
-- clear it
function entry_owned(p : PendIx) : boolean;
begin
  if down & !down_seen then return true; endif;
  if env_parked[p].valid then return true; endif;
  if resp.valid then
    if resp.r.kind = R_LOOKUP then
      if resp.r.parked then
        if resp.r.pend = p then return true; endif;
      endif;
    endif;
  endif;
  if x_state = XE & x_parked then
    if x_pidx = p then return true; endif;
  endif;
  if x_state != XI then
    if x_op.kind = INSERT | x_op.kind = CANCEL then
      if x_op.pend = p then return true; endif;
    endif;
  endif;
  for i : 0..OQ-1 do
    if i < opn then
      if opq[i].kind = INSERT | opq[i].kind = CANCEL then
        if opq[i].pend = p then return true; endif;
      endif;
    endif;
  endfor;
  for i : 0..RQ-1 do
    if i < reqn then
      if reqq[i].op = INSERT | reqq[i].op = CANCEL then
        if reqq[i].pend = p then return true; endif;
      endif;
    endif;
  endfor;
  return false;
end;

invariant "every parked entry has an owner"
  forall p : PendIx do
    pend[p].valid -> entry_owned(p)
  endforall;

invariant "every index the core holds is parked"
  forall p : PendIx do
    env_parked[p].valid -> pend[p].valid
  endforall;

-- a pass in progress still has its last visit, its done response or a
-- restart ahead of it, also after an abandoned visit
function pass_alive() : boolean;
begin
  if !env_sweep | down | sw_active then return true; endif;
  if resp.valid then
    if resp.r.kind = R_DONE then return true; endif;
  endif;
  if x_state != XI then
    if x_op.kind = VISIT then
      if x_op.last & (x_state = XK | x_state = XD | x_result) then return true; endif;
    endif;
  endif;
  for i : 0..OQ-1 do
    if i < opn then
      if opq[i].kind = VISIT then
        if opq[i].last & !bufs[opq[i].buf].void then return true; endif;
      endif;
    endif;
  endfor;
  for i : 0..RQ-1 do
    if i < reqn then
      if reqq[i].op = SWEEP then return true; endif;
    endif;
  endfor;
  return false;
end;

invariant "every sweep pass can finish"
  pass_alive();

invariant "SRAM equals the table once the write queue is empty"
  (wqn = 0 & !held.valid) -> forall b : Bucket do sram[b] = golden[b] endforall;
