-- ------------------------------------------------------------------
-- messages.m  Page-chain and timing-wheel message model
-- ------------------------------------------------------------------

-- ------------------------------------------------------------------
-- Sizes
-- ------------------------------------------------------------------

-- The tick space, the wheel and the sequence space are scaled down
-- with two ratios kept: the smallest RTO equals the wheel size, and
-- the wheel horizon equals half the tick space.  An entry_time unit
-- of two ticks lets a deadline lie before its own rounded-up entry
-- time, which the restart rule has to allow for.
const
  NCONN       : 2;
  NPAGE       : 3;
  NSEQ        : 6;
  TICKS       : 16;
  HALF        : 8;
  NBUCKET     : 4;
  NENTRY      : 2;
  MAXROUNDS   : 1;
  SPILL       : 1;
  RTO_MIN     : 4;
  RTO_CAP     : 6;
  ET_UNIT     : 2;
  NET         : 8;
  NGEN        : 3;
  RETRY_LIMIT : 1;
  LATENESS    : 1;
  NSLOT       : 2;
  QDEPTH      : 2;

-- True reads the WALK rule of the timer rules literally, so that an ACK
-- with close sends a WALK even when the chain is not valid.
  CLOSE_WALKS_WITHOUT_CHAIN : false;

-- True compares the restart's deadline with the entry's rounded-up
-- tick and the stored deadline instead of comparing units, so that
-- two RTO values in turn insert again and again.
  RESTART_COMPARES_TICKS : false;

-- True compares with the entry's rounded-up tick alone, so that a
-- restart to the same deadline inserts again.
  RESTART_IGNORES_DEADLINE : false;

-- False holds the RTO that each connection starts with, as the
-- testbench workload does, so that a restart never moves a deadline
-- earlier.  Only an expiry then changes the RTO.
  RTO_FROM_EVENTS : true;

-- Scope.  The timer scope keeps the wheel and an abstract chain, the
-- chain scope keeps the pages and an abstract expiry.  Together they
-- fit the run time that both at once would not.
  SCOPE_TIMERS       : true;
  SCOPE_CHAINS       : false;

-- ------------------------------------------------------------------
-- Types
-- ------------------------------------------------------------------

type
  conn_t    : scalarset (NCONN);
  page_t    : scalarset (NPAGE);
  seq_t     : 0..NSEQ-1;
  tick_t    : 0..TICKS-1;
  bucket_t  : 0..NBUCKET-1;
  entry_t   : 0..NENTRY-1;
  gen_t     : 0..NGEN;
  et_t      : 0..NET-1;
  rto_t     : RTO_MIN..RTO_CAP;
  retry_t   : 0..RETRY_LIMIT;
  rounds_t  : 0..MAXROUNDS;
  slot_t    : 0..NSLOT-1;
  qidx_t    : 0..QDEPTH-1;
  qcount_t  : 0..QDEPTH;
  rcount_t  : 0..NSLOT;
  scount_t  : 0..NENTRY;

  timer_record_t : record
    armed        : boolean;
    gen          : gen_t;
    deadline     : tick_t;
    pending      : boolean;
    entry_time   : et_t;
    head_refetch : boolean;
    rto          : rto_t;
    retry        : retry_t;
    head         : page_t;
    tail         : page_t;
    chain_valid  : boolean;
    acked        : boolean;
  end;

  wheel_entry_t : record
    conn   : conn_t;
    gen    : gen_t;
    rounds : rounds_t;
  end;

  check_t : record
    conn : conn_t;
    gen  : gen_t;
  end;

  insert_t : record
    valid  : boolean;
    conn   : conn_t;
    gen    : gen_t;
    target : tick_t;
  end;

  kind_t : enum { APPEND, EXTEND, WALK, CLOSE, REFETCH, ABORT };

  request_t : record
    kind       : kind_t;
    conn       : conn_t;
    slot       : slot_t;
    page       : page_t;
    prev       : page_t;
    prev_valid : boolean;
    seq        : seq_t;
    flag       : boolean;
  end;

  link_t : record
    next    : page_t;
    end_seq : seq_t;
    refetch : boolean;
    held    : boolean;
  end;

  walk_state_t : enum { WALKING, STOPPED };

  walk_entry_t : record
    used    : boolean;
    conn    : conn_t;
    head    : page_t;
    tail    : page_t;
    has_seq : boolean;
    seq     : seq_t;
    flush   : boolean;
    empty   : boolean;
    state   : walk_state_t;
    open    : boolean;
    resume  : boolean;
  end;

  engine_slot_t : record
    valid    : boolean;
    conn     : conn_t;
    reopened : boolean;
  end;

  result_t : record
    conn    : conn_t;
    head    : page_t;
    tail    : page_t;
    empty   : boolean;
    covered : boolean;
  end;

-- ------------------------------------------------------------------
-- State
-- ------------------------------------------------------------------

var
  now       : tick_t;
  scan      : tick_t;
  rec       : array [conn_t] of timer_record_t;
  wheel     : array [bucket_t] of array [entry_t] of wheel_entry_t;
  sbuf      : array [entry_t] of check_t;
  scount    : scount_t;
  ins       : insert_t;
  queue     : array [qidx_t] of request_t;
  qcount    : qcount_t;
  slots     : array [slot_t] of engine_slot_t;
  slot_free : array [slot_t] of boolean;
  link      : array [page_t] of link_t;
  walk      : array [slot_t] of walk_entry_t;
  results   : array [slot_t] of result_t;
  rcount    : rcount_t;
  rarrived  : rcount_t;

-- Environment and ghost state
  free        : array [page_t] of boolean;
  owner       : array [page_t] of conn_t;
  page_end    : array [page_t] of seq_t;
  refetch_out : array [page_t] of boolean;
  snd         : array [conn_t] of seq_t;
  una         : array [conn_t] of seq_t;
  closed      : array [conn_t] of boolean;
  sent_tail   : array [conn_t] of page_t;
  wrapped     : array [conn_t] of boolean;
  late        : array [conn_t] of boolean;
  entry_at    : array [conn_t] of tick_t;

-- ------------------------------------------------------------------
-- Serial compares
-- ------------------------------------------------------------------

function Before(a: tick_t; b: tick_t): boolean;
begin
  return (a + TICKS - b) % TICKS >= HALF;
end;

function Due(d: tick_t): boolean;
begin
  return (now + TICKS - d) % TICKS < HALF;
end;

function Covers(a: seq_t; b: seq_t): boolean;
begin
  return (a + NSEQ - b) % NSEQ < NSEQ / 2;
end;

-- Exactly half the unit space reads as not before (N4)
function UnitBefore(a: et_t; b: et_t): boolean;
begin
  return (a + NET - b) % NET > NET / 2;
end;

function EntryUnit(t: tick_t): et_t;
begin
  return ((t + ET_UNIT - 1) / ET_UNIT) % NET;
end;

function TickAdd(a: tick_t; b: 0..TICKS): tick_t;
begin
  return (a + b) % TICKS;
end;

function TickSub(a: tick_t; b: 0..TICKS): tick_t;
begin
  return (a + TICKS - b) % TICKS;
end;

function PrevGen(g: gen_t): gen_t;
begin
  if g = 1 then return NGEN; else return g - 1; endif;
end;

function Outstanding(c: conn_t): 0..NSEQ;
begin
  return (snd[c] + NSEQ - una[c]) % NSEQ;
end;

-- ------------------------------------------------------------------
-- Engine slots and outputs
-- ------------------------------------------------------------------

function HeldSlot(c: conn_t): 0..NSLOT;
begin
  for s: slot_t do
    if slots[s].valid & slots[s].conn = c then return s; endif;
  endfor;
  return NSLOT;
end;

function FreeSlot(): 0..NSLOT;
begin
  for s: slot_t do
    if !slots[s].valid then return s; endif;
  endfor;
  return NSLOT;
end;

function HoldsSlot(c: conn_t): boolean;
begin
  return HeldSlot(c) != NSLOT;
end;

procedure Enqueue(kind: kind_t; c: conn_t);
begin
  assert qcount < QDEPTH "page-chain queue overflow";
  undefine queue[qcount];
  queue[qcount].kind := kind;
  queue[qcount].conn := c;
  qcount := qcount + 1;
end;

-- A WALK or ABORT names the slot that its connection holds, or takes a
-- free one.
procedure EnqueueWalk(kind: kind_t; c: conn_t);
var s: 0..NSLOT;
begin
  s := HeldSlot(c);
  if s = NSLOT then
    s := FreeSlot();
    assert s != NSLOT "WALK or ABORT without a free walk slot";
    slots[s].valid := true;
    slots[s].conn := c;
  endif;
  slots[s].reopened := true;
  Enqueue(kind, c);
  queue[qcount - 1].slot := s;
end;

procedure QueueInsert(c: conn_t; g: gen_t; t: tick_t);
begin
  assert !ins.valid "wheel insert without room";
  assert g != 0 "wheel insert with generation 0";
  ins.valid := true;
  ins.conn := c;
  ins.gen := g;
  ins.target := t;
end;

-- ------------------------------------------------------------------
-- Timer rules
-- ------------------------------------------------------------------

function Holds(c: conn_t; g: gen_t): boolean;
begin
  for b: bucket_t do
    for s: entry_t do
      if wheel[b][s].gen = g then
        if wheel[b][s].conn = c then return true; endif;
      endif;
    endfor;
  endfor;
  for s: entry_t do
    if s < scount then
      if sbuf[s].conn = c & sbuf[s].gen = g then return true; endif;
    endif;
  endfor;
  return false;
end;

-- The record's generation stays 1 once used.  A new generation moves
-- every entry of the connection one step back instead, so that states
-- that differ only in absolute generations are one state.  An entry
-- that steps back onto 1 has wrapped and is current again.
procedure NewGen(c: conn_t);
begin
  if rec[c].gen = 0 then
    rec[c].gen := 1;
  else
    for b: bucket_t do
      for s: entry_t do
        if wheel[b][s].gen != 0 then
          if wheel[b][s].conn = c then wheel[b][s].gen := PrevGen(wheel[b][s].gen); endif;
        endif;
      endfor;
    endfor;
    for s: entry_t do
      if s < scount then
        if sbuf[s].conn = c then sbuf[s].gen := PrevGen(sbuf[s].gen); endif;
      endif;
    endfor;
  endif;
  wrapped[c] := Holds(c, rec[c].gen);
end;

procedure InsertCurrent(c: conn_t);
begin
  alias r: rec[c] do
    r.pending := true;
    r.entry_time := EntryUnit(r.deadline);
    entry_at[c] := r.deadline;
    QueueInsert(c, r.gen, r.deadline);
  end;
end;

procedure Restart(c: conn_t);
var d: tick_t;
var insert: boolean;
begin
  if !SCOPE_TIMERS then
    rec[c].armed := true;
    rec[c].retry := 0;
    return;
  endif;
  alias r: rec[c] do
    d := TickAdd(now, r.rto);
    if RESTART_COMPARES_TICKS | RESTART_IGNORES_DEADLINE then
      insert := !r.pending
              | (Before(d, (r.entry_time * ET_UNIT) % TICKS)
                 & (RESTART_IGNORES_DEADLINE | Before(d, r.deadline)));
    else
      insert := !r.pending | UnitBefore(EntryUnit(d), r.entry_time);
    endif;

    -- The stored deadline never lies before the unit of the pending
    -- entry, so an insert for a deadline that is not earlier only adds
    -- an entry.
    assert !insert | !r.pending | Before(d, r.deadline)
      "restart adds a wheel entry without moving the deadline earlier";
    assert !insert | !r.pending | Before(d, entry_at[c])
      "restart adds a wheel entry at or after the current one";

    r.armed := true;
    r.deadline := d;
    r.retry := 0;
    if insert then
      NewGen(c);
      InsertCurrent(c);
    endif;
  end;
end;

-- A disarmed timer keeps its deadline while its entry is pending,
-- because a restart compares against it.
procedure Disarm(c: conn_t);
begin
  rec[c].armed := false;
  if !rec[c].pending then undefine rec[c].deadline; endif;
  undefine rec[c].retry;
end;

procedure ClearChain(c: conn_t);
begin
  rec[c].chain_valid := false;
  rec[c].acked := false;
  rec[c].head_refetch := false;
  if !CLOSE_WALKS_WITHOUT_CHAIN then
    undefine rec[c].head;
    undefine rec[c].tail;
  endif;
end;

-- ------------------------------------------------------------------
-- Page-chain unit
-- ------------------------------------------------------------------

function FindEntry(c: conn_t): 0..NSLOT;
begin
  for w: slot_t do
    if walk[w].used & walk[w].conn = c then return w; endif;
  endfor;
  return NSLOT;
end;

function Owns(c: conn_t; p: page_t): boolean;
begin
  return !free[p] & owner[p] = c;
end;

procedure WriteCheck(p: page_t; c: conn_t);
begin
  assert !free[p] "link access to a released page";
  assert owner[p] = c "link access to a page of another connection";
end;

procedure Release(p: page_t);
begin
  assert !free[p] "page released twice";
  assert !refetch_out[p] "page released with its refetch in flight";
  free[p] := true;
  undefine owner[p];
  undefine page_end[p];
  undefine link[p].next;
  undefine link[p].end_seq;
  link[p].refetch := false;
  link[p].held := false;
end;

-- A page that leaves its chain waits for its refetch-done.
procedure Retire(p: page_t);
begin
  assert Covers(una[owner[p]], page_end[p]) "page leaves its chain with unacknowledged data";
  if link[p].refetch then
    link[p].held := true;
  else
    Release(p);
  endif;
end;

procedure SendResult(w: slot_t; covered: boolean);
begin
  alias e: walk[w] do
    assert rcount < NSLOT "chain-result FIFO overflow";
    assert !e.open "second chain result while one is open";
    e.state := STOPPED;
    e.open := true;
    results[rcount].conn := e.conn;
    results[rcount].head := e.head;
    results[rcount].tail := e.tail;
    results[rcount].empty := e.empty;
    results[rcount].covered := covered;
    rcount := rcount + 1;
  end;
end;

procedure Merge(w: slot_t; has_seq: boolean; seq: seq_t; flush: boolean; tail: page_t);
begin
  alias e: walk[w] do
    if has_seq then
      if !e.has_seq | !Covers(e.seq, seq) then e.seq := seq; endif;
      e.has_seq := true;
    endif;
    e.flush := e.flush | flush;
    e.tail := tail;
    if e.state = STOPPED & !e.empty then
      if e.open then
        e.resume := true;
      else
        e.state := WALKING;
      endif;
    endif;
  end;
end;

procedure Allocate(w: slot_t; c: conn_t; head: page_t; tail: page_t;
                   has_seq: boolean; seq: seq_t; flush: boolean);
begin
  assert !walk[w].used "WALK or ABORT names a walk entry in use";
  walk[w].used := true;
  walk[w].conn := c;
  walk[w].head := head;
  walk[w].tail := tail;
  walk[w].has_seq := has_seq;
  if has_seq then walk[w].seq := seq; else undefine walk[w].seq; endif;
  walk[w].flush := flush;
  walk[w].empty := false;
  walk[w].state := WALKING;
  walk[w].open := false;
  walk[w].resume := false;
end;

procedure FreeWalk(w: slot_t);
begin
  undefine walk[w];
  walk[w].used := false;
end;

function Blocked(): boolean;
var w: 0..NSLOT;
begin
  if qcount = 0 then return true; endif;
  if queue[0].kind = WALK | queue[0].kind = CLOSE then return false; endif;
  w := FindEntry(queue[0].conn);
  return w != NSLOT & walk[w].state = WALKING;
end;

procedure PopRequest();
begin
  for i: qidx_t do
    if i + 1 < qcount then
      queue[i] := queue[i + 1];
    endif;
  endfor;
  qcount := qcount - 1;
  undefine queue[qcount];
end;

-- TX requests, REFETCH and ABORT are sent only while their connection
-- holds no walk slot, so none of them meets a walk-table entry.
procedure Serve(req: request_t);
var w: 0..NSLOT;
var p: page_t;
begin
  w := FindEntry(req.conn);
  if req.kind != WALK & req.kind != CLOSE then
    assert w = NSLOT "TX, REFETCH or ABORT request meets a walk entry";
  endif;
  if req.kind = WALK & w != NSLOT then
    assert w = req.slot "WALK names another slot than its entry";
  endif;

  switch req.kind

  case WALK:
    if w != NSLOT then
      Merge(w, true, req.seq, req.flag, req.prev);
    else
      Allocate(req.slot, req.conn, req.page, req.prev, true, req.seq, req.flag);
    endif;

  case ABORT:
    WriteCheck(req.page, req.conn);
    Allocate(req.slot, req.conn, req.page, req.prev, false, 0, true);

  case APPEND:
    WriteCheck(req.page, req.conn);
    link[req.page].end_seq := req.seq;
    link[req.page].refetch := false;
    link[req.page].held := false;
    undefine link[req.page].next;
    if req.prev_valid then
      WriteCheck(req.prev, req.conn);
      assert !link[req.prev].held "append behind a held page";
      if req.flag then
        Retire(req.prev);
      else
        link[req.prev].next := req.page;
      endif;
    endif;

  case EXTEND:
    p := req.page;
    WriteCheck(p, req.conn);
    assert !link[p].held "extend of a held page";
    if req.flag then
      link[p].end_seq := req.seq;
    else
      assert !link[p].refetch "blind EXTEND clears a refetch in flight";
      undefine link[p].next;
      link[p].end_seq := req.seq;
    endif;

  case REFETCH:
    p := req.page;
    WriteCheck(p, req.conn);
    assert !link[p].held "refetch of a held page";
    if !link[p].refetch then
      link[p].refetch := true;
      refetch_out[p] := true;
    endif;

  case CLOSE:
    w := req.slot;
    assert walk[w].used & walk[w].conn = req.conn "CLOSE without its walk entry";
    assert walk[w].open "CLOSE without an open chain result";
    walk[w].open := false;
    if walk[w].resume then
      walk[w].resume := false;
      walk[w].state := WALKING;
    else
      FreeWalk(w);
      slot_free[w] := true;
    endif;

  endswitch;
end;

-- ------------------------------------------------------------------
-- Timing wheel
-- ------------------------------------------------------------------

function EntryFree(t: tick_t): 0..NENTRY;
begin
  for s: entry_t do
    if wheel[t % NBUCKET][s].gen = 0 then return s; endif;
  endfor;
  return NENTRY;
end;

function WheelTarget(): tick_t;
begin
  if Before(scan, ins.target) then
    return ins.target;
  else
    return TickAdd(scan, 1);
  endif;
end;

-- Forward spill, then backward to scan + 1, then forward to the end of
-- the wheel.  Returns TICKS when every entry is in use.
function Placement(): 0..TICKS;
var target: tick_t;
var t: tick_t;
begin
  target := WheelTarget();
  for k: 0..SPILL do
    t := TickAdd(target, k);
    if EntryFree(t) != NENTRY then return t; endif;
  endfor;
  t := TickSub(target, 1);
  while Before(scan, t) do
    if EntryFree(t) != NENTRY then return t; endif;
    t := TickSub(t, 1);
  endwhile;
  t := TickAdd(target, SPILL + 1);
  while (t + TICKS - scan - 1) % TICKS < NBUCKET do
    if EntryFree(t) != NENTRY then return t; endif;
    t := TickAdd(t, 1);
  endwhile;
  return TICKS;
end;

procedure Place(t: tick_t);
var s: entry_t;
var distance: 0..TICKS;
var offset: 0..TICKS;
begin
  s := EntryFree(t);
  offset := (t + TICKS - WheelTarget()) % TICKS;
  late[ins.conn] := offset > SPILL & offset < HALF;
  distance := (t + TICKS - scan - 1) % TICKS;
  wheel[t % NBUCKET][s].conn := ins.conn;
  wheel[t % NBUCKET][s].gen := ins.gen;
  if distance / NBUCKET > MAXROUNDS then
    wheel[t % NBUCKET][s].rounds := MAXROUNDS;
  else
    wheel[t % NBUCKET][s].rounds := distance / NBUCKET;
  endif;
  undefine ins;
  ins.valid := false;
end;

-- Rules read ticks only as differences, buckets as ticks modulo NBUCKET
-- and units as ticks over ET_UNIT.  Moving every tick back by ET_UNIT
-- and turning the wheel to match gives an equivalent state, so the tick
-- does this whenever now reaches ET_UNIT.  Traces show now as 0 or 1.
procedure ShiftTime();
var turned: array [bucket_t] of array [entry_t] of wheel_entry_t;
begin
  now := TickSub(now, ET_UNIT);
  scan := TickSub(scan, ET_UNIT);
  for c: conn_t do
    if !isundefined(rec[c].deadline) then
      rec[c].deadline := TickSub(rec[c].deadline, ET_UNIT);
    endif;
    if !isundefined(rec[c].entry_time) then
      rec[c].entry_time := (rec[c].entry_time + NET - 1) % NET;
    endif;
    if !isundefined(entry_at[c]) then
      entry_at[c] := TickSub(entry_at[c], ET_UNIT);
    endif;
  endfor;
  if ins.valid then ins.target := TickSub(ins.target, ET_UNIT); endif;

  for b: bucket_t do
    turned[b] := wheel[(b + ET_UNIT) % NBUCKET];
  endfor;
  wheel := turned;
end;

-- ------------------------------------------------------------------
-- Guards shared with the deadlock check
-- ------------------------------------------------------------------

function EngineRoom(): boolean;
begin
  return !ins.valid & qcount < QDEPTH;
end;

function CanInsert(): boolean;
begin
  return ins.valid & Placement() != TICKS;
end;

function CanTick(): boolean;
begin
  return SCOPE_TIMERS & scan = now & scount = 0 & !CanInsert();
end;

function CanScan(): boolean;
begin
  return SCOPE_TIMERS & scan != now & scount = 0;
end;

function CanCheck(): boolean;
begin
  return scount > 0 & rarrived = 0 & EngineRoom() & FreeSlot() != NSLOT
       & !HoldsSlot(sbuf[0].conn);
end;

function CanSlotFree(): boolean;
begin
  return exists s: slot_t do slot_free[s] endexists;
end;

function CanResult(): boolean;
begin
  return rarrived > 0 & qcount < QDEPTH;
end;

function CanArrive(): boolean;
begin
  return rarrived < rcount;
end;

-- slot_free comes one cycle after the CLOSE, so it reaches the engine
-- before the unit has served the next request.
function CanServe(): boolean;
begin
  return qcount > 0 & !Blocked() & !CanSlotFree();
end;

function CanStep(): boolean;
begin
  return exists w: slot_t do walk[w].used & walk[w].state = WALKING endexists;
end;

function Busy(): boolean;
begin
  return qcount > 0 | rcount > 0 | scount > 0 | ins.valid | CanStep() | CanSlotFree()
       | exists s: slot_t do slots[s].valid endexists;
end;

function Progress(): boolean;
begin
  return CanTick() | CanScan() | CanInsert() | CanCheck() | CanResult()
       | CanArrive() | CanServe() | CanStep() | CanSlotFree();
end;

-- ------------------------------------------------------------------
-- Start state
-- ------------------------------------------------------------------

startstate "reset"
begin
  assert 2 * RTO_MIN > RTO_CAP "back-off below the RTO cap";
  now := 0;
  scan := 0;
  for c: conn_t do
    undefine rec[c];
    rec[c].armed := false;
    rec[c].gen := 0;
    rec[c].pending := false;
    rec[c].head_refetch := false;
    if !RTO_FROM_EVENTS then rec[c].rto := RTO_MIN; endif;
    rec[c].chain_valid := SCOPE_TIMERS & !SCOPE_CHAINS;
    rec[c].acked := false;
    snd[c] := 0;
    una[c] := 0;
    closed[c] := true;
    undefine sent_tail[c];
    wrapped[c] := false;
    late[c] := false;
    undefine entry_at[c];
  endfor;
  for b: bucket_t do
    for s: entry_t do
      undefine wheel[b][s];
      wheel[b][s].gen := 0;
    endfor;
  endfor;
  undefine sbuf;
  scount := 0;
  undefine ins;
  ins.valid := false;
  undefine queue;
  qcount := 0;
  for s: slot_t do
    undefine slots[s];
    slots[s].valid := false;
    slots[s].reopened := false;
    slot_free[s] := false;
    FreeWalk(s);
  endfor;
  for p: page_t do
    undefine link[p];
    link[p].refetch := false;
    link[p].held := false;
    free[p] := true;
    undefine owner[p];
    undefine page_end[p];
    refetch_out[p] := false;
  endfor;
  undefine results;
  rcount := 0;
  rarrived := 0;
end;

-- ------------------------------------------------------------------
-- Events granted by the arbiter
-- ------------------------------------------------------------------

-- A chain result at the arbiter wins, and a TX event waits while its
-- connection holds a walk slot.
ruleset c: conn_t; p: page_t; restart: boolean do
  rule "TX append"
    SCOPE_CHAINS & free[p] & !refetch_out[p] & rarrived = 0 & EngineRoom()
    & !HoldsSlot(c) & Outstanding(c) < NSEQ / 2 - 1
  ==>
  begin
    alias r: rec[c] do
      closed[c] := false;
      sent_tail[c] := p;
      snd[c] := (snd[c] + 1) % NSEQ;
      free[p] := false;
      owner[p] := c;
      page_end[p] := snd[c];

      Enqueue(APPEND, c);
      queue[qcount - 1].page := p;
      queue[qcount - 1].seq := snd[c];
      queue[qcount - 1].prev_valid := r.chain_valid;
      queue[qcount - 1].flag := r.chain_valid & r.acked;
      if r.chain_valid then
        queue[qcount - 1].prev := r.tail;
      endif;
      if !r.chain_valid | r.acked then
        r.head := p;
        r.head_refetch := false;
      endif;
      r.chain_valid := true;
      r.tail := p;
      r.acked := false;

      if !r.armed | restart then Restart(c); endif;
    end;
  end;
end;

-- The sender extends the last page it appended.  A page that the
-- block no longer holds in the chain is a bad extend and sends nothing.
ruleset c: conn_t do
  rule "TX extend"
    SCOPE_CHAINS & !closed[c] & rarrived = 0 & EngineRoom()
    & !HoldsSlot(c) & Outstanding(c) < NSEQ / 2 - 1
  ==>
  begin
    alias r: rec[c] do
      snd[c] := (snd[c] + 1) % NSEQ;
      if Owns(c, sent_tail[c]) then page_end[sent_tail[c]] := snd[c]; endif;

      if r.chain_valid & r.tail = sent_tail[c] then
        Enqueue(EXTEND, c);
        queue[qcount - 1].page := r.tail;
        queue[qcount - 1].seq := snd[c];
        queue[qcount - 1].flag := r.head = r.tail & r.head_refetch;
        r.acked := false;
      endif;

      if !r.armed then Restart(c); endif;
    end;
  end;
end;

ruleset c: conn_t do
  rule "TX cancel"
    rec[c].armed & rarrived = 0 & EngineRoom() & !HoldsSlot(c)
  ==>
  begin
    Disarm(c);
  end;
end;

-- An ACK is granted only while the engine has a free walk slot, even
-- when its connection holds one already.  A closed connection may be
-- closed again.
ruleset c: conn_t; advance: 0..NSEQ/2; close: boolean do
  rule "ACK"
    SCOPE_CHAINS & (!closed[c] | close) & rarrived = 0 & EngineRoom() & FreeSlot() != NSLOT
    & advance <= Outstanding(c) & (advance > 0) != close
  ==>
  var seq: seq_t;
  begin
    alias r: rec[c] do
      seq := (una[c] + advance) % NSEQ;
      if close then
        seq := snd[c];
        closed[c] := true;
      endif;
      una[c] := seq;

      if close then
        Disarm(c);
      elsif r.armed then
        Restart(c);
      endif;

      if (r.chain_valid & !r.acked) | (close & (r.chain_valid | CLOSE_WALKS_WITHOUT_CHAIN)) then
        if !CLOSE_WALKS_WITHOUT_CHAIN | r.chain_valid | !isundefined(r.head) then
          EnqueueWalk(WALK, c);
          queue[qcount - 1].page := r.head;
          queue[qcount - 1].prev := r.tail;
          queue[qcount - 1].seq := seq;
          queue[qcount - 1].flag := close;
        endif;
      endif;
    end;
  end;
end;

-- Timer scope: the chain always holds data and no walk slot is taken,
-- so TX arm and TX cancel stand for every event.  An event that keeps
-- the stored RTO restarts like one that carries the same value, so with
-- RTO_FROM_EVENTS each event carries its RTO and the record keeps none.
ruleset c: conn_t; restart: boolean; long: boolean do
  rule "TX arm"
    SCOPE_TIMERS & !SCOPE_CHAINS & !ins.valid & (!rec[c].armed | restart)
    & (RTO_FROM_EVENTS | rec[c].gen = 0 | !long)
  ==>
  begin
    alias r: rec[c] do
      if RTO_FROM_EVENTS | r.gen = 0 then
        if long then r.rto := RTO_CAP; else r.rto := RTO_MIN; endif;
      endif;
      Restart(c);
      if RTO_FROM_EVENTS then undefine r.rto; endif;
    end;
  end;
end;

rule "expiry check"
  SCOPE_TIMERS & CanCheck()
==>
var c: conn_t;
var g: gen_t;
begin
  c := sbuf[0].conn;
  g := sbuf[0].gen;
  assert g != 0 "expiry check with generation 0";
  sbuf[0] := sbuf[1];
  undefine sbuf[NENTRY - 1];
  scount := scount - 1;

  alias r: rec[c] do
    if g = r.gen & r.pending then
      r.pending := false;
      undefine r.entry_time;
      undefine entry_at[c];
      if !r.armed then
        undefine r.deadline;
      elsif !Due(r.deadline) then
        InsertCurrent(c);
      elsif r.retry >= RETRY_LIMIT then
        Disarm(c);
      else
        r.retry := r.retry + 1;

        -- Twice the smallest RTO exceeds the cap, so every back-off
        -- lands on the cap whatever RTO the timer ran with.
        if !RTO_FROM_EVENTS then r.rto := RTO_CAP; endif;
        r.deadline := TickAdd(now, RTO_CAP);
        NewGen(c);
        InsertCurrent(c);
      endif;
    endif;

    -- Ghost flags of an idle timer
    if !r.pending then
      wrapped[c] := false;
      late[c] := false;
    endif;
  end;
end;

-- Chain scope: a real expiry of an armed timer at any time.  Its check
-- waits while the connection holds a walk slot.
ruleset c: conn_t do
  rule "real expiry"
    !SCOPE_TIMERS & rec[c].armed & rec[c].chain_valid
    & rarrived = 0 & EngineRoom() & FreeSlot() != NSLOT & !HoldsSlot(c)
  ==>
  begin
    alias r: rec[c] do
      assert !r.acked "armed timer on an acknowledged chain";
      if r.retry >= RETRY_LIMIT then
        EnqueueWalk(ABORT, c);
        queue[qcount - 1].page := r.head;
        queue[qcount - 1].prev := r.tail;
        Disarm(c);
        una[c] := snd[c];
        closed[c] := true;
      else
        assert !Covers(una[c], page_end[r.head]) "retransmit of an acknowledged page";
        r.retry := r.retry + 1;
        r.head_refetch := true;
        Enqueue(REFETCH, c);
        queue[qcount - 1].page := r.head;
      endif;
    end;
  end;
end;

rule "chain result"
  CanResult()
==>
var res: result_t;
var s: 0..NSLOT;
begin
  res := results[0];
  for i: slot_t do
    if i + 1 < rcount then results[i] := results[i + 1]; endif;
  endfor;
  rcount := rcount - 1;
  rarrived := rarrived - 1;
  undefine results[rcount];

  s := HeldSlot(res.conn);
  assert s != NSLOT "chain result for a connection without a walk slot";
  slots[s].reopened := false;
  Enqueue(CLOSE, res.conn);
  queue[qcount - 1].slot := s;

  alias r: rec[res.conn] do
    if !res.empty then
      if r.head != res.head then r.head_refetch := false; endif;
      r.head := res.head;
      if res.covered then
        Disarm(res.conn);
        r.acked := true;
      endif;
    elsif r.chain_valid & res.tail = r.tail then
      ClearChain(res.conn);
      Disarm(res.conn);
    endif;
  end;
end;

-- The engine frees a slot on its pulse unless it has sent the slot a
-- WALK or ABORT since its last CLOSE.
ruleset s: slot_t do
  rule "slot_free"
    slot_free[s]
  ==>
  begin
    slot_free[s] := false;
    assert slots[s].valid "slot_free for a free slot";
    if !slots[s].reopened then
      undefine slots[s];
      slots[s].valid := false;
      slots[s].reopened := false;
    endif;
  end;
end;

-- ------------------------------------------------------------------
-- Internal progress
-- ------------------------------------------------------------------

rule "result reaches arbiter"
  CanArrive()
==>
begin
  rarrived := rarrived + 1;
end;

rule "page-chain request"
  CanServe()
==>
var req: request_t;
begin
  req := queue[0];
  PopRequest();
  Serve(req);
end;

ruleset w: slot_t do
  rule "walk step"
    walk[w].used & walk[w].state = WALKING
  ==>
  var p: page_t;
  begin
    alias e: walk[w] do
      assert !e.empty "walk of an empty entry";
      p := e.head;
      assert Owns(e.conn, p) "walk reads a page outside its chain";
      assert !link[p].held "walk reads a held page";
      if !(e.flush | Covers(e.seq, link[p].end_seq)) then
        SendResult(w, false);
      elsif p = e.tail & !e.flush then
        SendResult(w, true);
      else
        if p = e.tail then
          e.empty := true;
        else
          e.head := link[p].next;
        endif;
        Retire(p);
        if e.empty then
          SendResult(w, false);
        endif;
      endif;
    end;
  end;
end;

rule "wheel insert"
  CanInsert()
==>
begin
  Place(Placement());
end;

rule "scan bucket"
  CanScan()
==>
var b: bucket_t;
begin
  b := (scan + 1) % NBUCKET;
  for s: entry_t do
    if wheel[b][s].gen != 0 then
      if wheel[b][s].rounds = 0 then
        sbuf[scount].conn := wheel[b][s].conn;
        sbuf[scount].gen := wheel[b][s].gen;
        scount := scount + 1;
        undefine wheel[b][s];
        wheel[b][s].gen := 0;
      else
        wheel[b][s].rounds := wheel[b][s].rounds - 1;
      endif;
    endif;
  endfor;
  scan := TickAdd(scan, 1);
end;

-- The tick waits for the scanner, its checks and any insert that can
-- be placed, so lateness here is the forward spill alone.
rule "tick"
  CanTick()
==>
begin
  now := TickAdd(now, 1);
  if now = ET_UNIT then ShiftTime(); endif;
end;

ruleset p: page_t do
  rule "refetch-done"
    refetch_out[p]
  ==>
  begin
    refetch_out[p] := false;
    if link[p].refetch then
      link[p].refetch := false;
      if link[p].held then
        Release(p);
      endif;
    endif;
  end;
end;

-- ------------------------------------------------------------------
-- Invariants
-- ------------------------------------------------------------------

function LiveEntries(c: conn_t): 0..NBUCKET * NENTRY + NENTRY + 1;
var n: 0..NBUCKET * NENTRY + NENTRY + 1;
begin
  n := 0;
  if !rec[c].pending then return 0; endif;
  for b: bucket_t do
    for s: entry_t do
      if wheel[b][s].gen != 0 then
        if wheel[b][s].conn = c & wheel[b][s].gen = rec[c].gen then n := n + 1; endif;
      endif;
    endfor;
  endfor;
  for s: entry_t do
    if s < scount then
      if sbuf[s].conn = c & sbuf[s].gen = rec[c].gen then n := n + 1; endif;
    endif;
  endfor;
  if ins.valid then
    if ins.conn = c & ins.gen = rec[c].gen then n := n + 1; endif;
  endif;
  return n;
end;

function Quiet(c: conn_t): boolean;
begin
  if FindEntry(c) != NSLOT | HoldsSlot(c) then return false; endif;
  for i: qidx_t do
    if i < qcount then
      if queue[i].conn = c then return false; endif;
    endif;
  endfor;
  for i: slot_t do
    if i < rcount then
      if results[i].conn = c then return false; endif;
    endif;
  endfor;
  return true;
end;

-- With nothing in flight for a connection, its chain from head to
-- tail holds exactly the pages it owns that are not held.
function ChainExact(c: conn_t): boolean;
var p: page_t;
var seen: array [page_t] of boolean;
var steps: 0..NPAGE + 1;
begin
  for q: page_t do seen[q] := false; endfor;
  if rec[c].chain_valid then
    p := rec[c].head;
    steps := 0;
    while true do
      if !Owns(c, p) | link[p].held | seen[p] then return false; endif;
      seen[p] := true;
      steps := steps + 1;
      if p = rec[c].tail then
        for q: page_t do
          if Owns(c, q) & !link[q].held & !seen[q] then return false; endif;
        endfor;
        return true;
      endif;
      if steps = NPAGE then return false; endif;
      p := link[p].next;
    endwhile;
  endif;
  for q: page_t do
    if Owns(c, q) & !link[q].held then return false; endif;
  endfor;
  return true;
end;

invariant "no deadlock"
  !Busy() | Progress();

invariant "armed timer has its entry"
  !SCOPE_TIMERS | forall c: conn_t do
    !rec[c].armed | (rec[c].pending & LiveEntries(c) >= 1)
  endforall;

invariant "one live wheel entry per connection unless the generation wrapped"
  !SCOPE_TIMERS | forall c: conn_t do LiveEntries(c) <= 1 | wrapped[c] endforall;

-- A restart that moves the deadline earlier inside the unit of the
-- current entry inserts nothing, which adds up to one unit less a tick.
invariant "no timer fires past the lateness bound"
  !SCOPE_TIMERS | forall c: conn_t do
    !rec[c].armed
    | !Due(rec[c].deadline)
    | (now + TICKS - rec[c].deadline) % TICKS <= LATENESS + ET_UNIT - 1
    | late[c]
  endforall;

invariant "refetch bit matches the refetch in flight"
  forall p: page_t do
    free[p] | link[p].refetch = refetch_out[p]
  endforall;

invariant "held page waits for its refetch-done"
  forall p: page_t do
    free[p] | !link[p].held | refetch_out[p]
  endforall;

invariant "no leak and chain in order"
  !SCOPE_CHAINS | forall c: conn_t do !Quiet(c) | ChainExact(c) endforall;

invariant "unacknowledged data stays in the chain"
  !SCOPE_CHAINS | forall c: conn_t do
    !Quiet(c) | una[c] = snd[c]
    | (rec[c].chain_valid & link[rec[c].tail].end_seq = snd[c])
  endforall;

invariant "acked chain is one acknowledged page with the timer disarmed"
  !SCOPE_CHAINS | forall c: conn_t do
    !Quiet(c) | !rec[c].acked
    | (rec[c].chain_valid & rec[c].head = rec[c].tail & una[c] = snd[c] & !rec[c].armed)
  endforall;

invariant "refetch of the head page is on record"
  !SCOPE_CHAINS | forall c: conn_t do
    !Quiet(c) | !rec[c].chain_valid
    | !link[rec[c].head].refetch | rec[c].head_refetch
  endforall;

invariant "walk entry belongs to an engine slot of its connection"
  forall w: slot_t do
    !walk[w].used | (slots[w].valid & slots[w].conn = walk[w].conn)
  endforall;

invariant "one walk slot per connection"
  forall s: slot_t do forall t: slot_t do
    s = t | !slots[s].valid | !slots[t].valid | slots[s].conn != slots[t].conn
  endforall endforall;
