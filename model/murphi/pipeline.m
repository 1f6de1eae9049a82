-- ------------------------------------------------------------------
-- pipeline.m  Cycle model of engine, wheel sequencer, walk table
-- ------------------------------------------------------------------

-- ------------------------------------------------------------------
-- Sizes
-- ------------------------------------------------------------------

const
  -- flow-table bank: connections 0 and 1 share word 0, 2 is in word 1
  NCONN       : 3;
  NWORD       : 2;
  NCOUNT      : 4;
  NEVENT      : 4;
  QLEN        : 2;
  WALK_SLOTS  : 2;

  -- wheel: four buckets, one per bank, two entries each
  NBUCKET     : 4;
  NSLOT       : 2;
  TICKS       : 8;
  HALF        : 4;
  SPILL       : 1;
  NINSERT     : 4;
  MAXROUNDS   : 1;

  -- walk table: one entry over a chain of three pages
  NPAGE       : 3;
  NSEQ        : 8;
  NWALKREQ    : 3;

  -- The engine takes the whole word from the write-back register.
  WHOLE_WORD_BYPASS : true;

  -- ECO revision of the bank arbiter. An ACK that restarts or closes the
  -- timer goes ahead of the check of its connection, once for each check,
  -- and the yielded check no longer waits for that connection's walk.
  ECO_ORDER : false;

  -- Revision eco2. A check waits for every restarting or closing ACK of
  -- its connection that the queue holds after its count loads, in a
  -- holding register once the count is not zero. ECO_ORDER stays false.
  ECO2_ORDER : false;

  -- Check grants in a row after which a grantable TX or ACK event goes
  -- first, in every revision. The RTL's run of 4 is scaled to 1 so that
  -- the rule acts within the model's four events.
  SHARE_RUN : 1;

  -- Each of these removes one term of the eco2 rule, so that a run can
  -- show what the term guards.
  ECO2_PRESENT_COUNT : false;
  ECO2_FIRST_MATCH   : false;
  ECO2_NO_DECREMENT  : false;
  ECO2_HELD_CREDIT   : false;
  ECO2_SECOND_LOADS  : false;
  ECO2_LOAD_ONCE     : false;

  -- A merge on the edge on which a step stops the walk sets the resume
  -- flag when the entry is not empty.  False drops the merge, and the
  -- check then reports a lost merge.
  MERGE_AT_STOP_RESUMES : true;

-- ------------------------------------------------------------------
-- Types
-- ------------------------------------------------------------------

type
  unit_t    : enum { BANK, WHEEL, WALKER };
  conn_t    : 0..NCONN-1;
  word_t    : 0..NWORD-1;
  half_t    : 0..1;
  count_t   : 0..NCOUNT-1;
  timer_t   : enum { DUE, AHEAD, DISARMED };
  record_t  : record
    count : count_t;
    timer : timer_t;
  end;
  data_t    : array [half_t] of record_t;
  source_t  : enum { SRC_RESULT, SRC_CHECK, SRC_ACK, SRC_TX };
  pick_t    : enum { PICK_NONE, PICK_RESULT, PICK_HELD, PICK_CHECK, PICK_ACK, PICK_TX };
  ack_kind_t : enum { ACK_NEW, ACK_DUP, ACK_CLOSE };
  qcount_t  : 0..QLEN;
  ahead_t   : 0..QLEN+1;
  age_t     : 0..15;
  wslot_t   : 0..WALK_SLOTS-1;

  -- kind, walks and the TX counts belong to an ACK, met to a check.
  -- ahead: TX grants of the bank due before the ACK may go
  -- earlier (ghost): TX events of its connection accepted before it
  event_t : record
    valid   : boolean;
    conn    : conn_t;
    kind    : ack_kind_t;
    walks   : boolean;
    ahead   : ahead_t;
    earlier : ahead_t;
    met     : boolean;
  end;

  entry_t : record
    conn    : conn_t;
    kind    : ack_kind_t;
    walks   : boolean;
    ahead   : ahead_t;
    earlier : ahead_t;
  end;

  queue_t : record
    count : qcount_t;
    entry : array [0..QLEN-1] of entry_t;
  end;

  stage_t : record
    valid  : boolean;
    src    : source_t;
    conn   : conn_t;
    kind   : ack_kind_t;
    walks  : boolean;
    met    : boolean;
    metal_yield : boolean;
    probe  : boolean;
    data   : data_t;
  end;

  -- owed: the page-chain unit still owes a chain result
  -- inflight: a chain result is at the arbiter or in the pipeline
  walk_slot_t : record
    valid    : boolean;
    conn     : conn_t;
    owed     : boolean;
    inflight : boolean;
  end;

  tick_t    : 0..TICKS-1;
  bucket_t  : 0..NBUCKET-1;
  slot_t    : 0..NSLOT-1;
  id_t      : 0..NINSERT-1;
  rounds_t  : 0..MAXROUNDS;
  bucket_data_t : array [slot_t] of record
    used   : boolean;
    id     : id_t;
    rounds : rounds_t;
  end;
  seq_state_t : enum { IDLE, INS_READ, INS_WRITE, SCAN_READ, SCAN_WRITE };

  page_t    : 0..NPAGE-1;
  seq_t     : 0..NSEQ-1;
  walk_state_t : enum { WALKING, STOPPED, FREE };

-- ------------------------------------------------------------------
-- State
-- ------------------------------------------------------------------

var
  focus     : unit_t;

-- Flow-table bank
  mem       : array [word_t] of data_t;
  expected  : array [conn_t] of record_t;
  tx_pin    : event_t;
  ack_pin   : event_t;
  ack_probe : boolean;
  txq       : queue_t;
  ackq      : queue_t;
  check     : event_t;
  result    : event_t;
  ack_turn  : boolean;
  check_yielded : boolean;
  check_run : 0..SHARE_RUN;
  held      : event_t;
  ncount    : qcount_t;
  nloaded   : boolean;
  -- ghost: counted ACKs still queued ahead of the waiting check
  own       : qcount_t;
  slot      : array [wslot_t] of walk_slot_t;
  rd        : stage_t;
  dstage    : stage_t;
  wb_pending : boolean;
  wb_holds  : boolean;
  wb_addr   : word_t;
  wb_data   : data_t;
  wb_probe  : boolean;
  events    : 0..NEVENT;
  probe_age : age_t;
  probe_live : boolean;
  probe_clean : boolean;

-- Wheel sequencer
  now       : tick_t;
  scan      : tick_t;
  wheel     : array [bucket_t] of bucket_data_t;
  shadow    : array [bucket_t] of bucket_data_t;
  ins_valid : boolean;
  ins_id    : id_t;
  ins_target : tick_t;
  seq_state : seq_state_t;
  seq_read  : array [bucket_t] of bucket_data_t;
  seq_bucket : bucket_t;
  inserted  : 0..NINSERT;
  fire_at   : array [id_t] of tick_t;

-- Walk table and walker
  link_next : array [page_t] of page_t;
  link_end  : array [page_t] of seq_t;
  released  : array [page_t] of boolean;
  w_state   : walk_state_t;
  w_head    : page_t;
  w_tail    : page_t;
  w_seq     : seq_t;
  w_flush   : boolean;
  w_empty   : boolean;
  w_open    : boolean;
  w_resume  : boolean;
  walk_rd   : boolean;
  walk_d    : boolean;
  walk_page : page_t;
  close_due : 0..2;
  walk_reqs : 0..NWALKREQ;
  merged_seq   : seq_t;
  merged_flush : boolean;

-- ------------------------------------------------------------------
-- Helpers
-- ------------------------------------------------------------------

function Word(c: conn_t): word_t;
begin
  return c / 2;
end;

function Half(c: conn_t): half_t;
begin
  return c % 2;
end;

function Covers(a: seq_t; b: seq_t): boolean;
begin
  return (a + NSEQ - b) % NSEQ < NSEQ / 2;
end;

function Before(a: tick_t; b: tick_t): boolean;
begin
  return (a + TICKS - b) % TICKS >= HALF;
end;

procedure Push(var q: queue_t; e: entry_t);
begin
  assert q.count < QLEN "bank queue overflow";
  q.entry[q.count] := e;
  q.count := q.count + 1;
end;

procedure Pop(var q: queue_t);
begin
  if q.count = 2 then q.entry[0] := q.entry[1]; endif;
  q.count := q.count - 1;
  undefine q.entry[q.count];
end;

-- Position in the bank's TX order of the youngest TX of a connection,
-- queue first and then the pin register, or 0 when there is none
function TxAhead(c: conn_t): ahead_t;
var n: ahead_t;
begin
  n := 0;
  for i: 0..QLEN-1 do
    if i < txq.count then
      if txq.entry[i].conn = c then n := i + 1; endif;
    endif;
  endfor;
  if tx_pin.valid then
    if tx_pin.conn = c then n := txq.count + 1; endif;
  endif;
  return n;
end;

function TxOf(c: conn_t): ahead_t;
var n: ahead_t;
begin
  n := 0;
  for i: 0..QLEN-1 do
    if i < txq.count then
      if txq.entry[i].conn = c then n := n + 1; endif;
    endif;
  endfor;
  if tx_pin.valid then
    if tx_pin.conn = c then n := n + 1; endif;
  endif;
  return n;
end;

-- Each TX grant brings every waiting ACK one step nearer
procedure TxGranted(c: conn_t);
begin
  if ack_pin.valid then
    if ack_pin.ahead > 0 then ack_pin.ahead := ack_pin.ahead - 1; endif;
    if ack_pin.conn = c & ack_pin.earlier > 0 then ack_pin.earlier := ack_pin.earlier - 1; endif;
  endif;
  for i: 0..QLEN-1 do
    if i < ackq.count then
      if ackq.entry[i].ahead > 0 then ackq.entry[i].ahead := ackq.entry[i].ahead - 1; endif;
      if ackq.entry[i].conn = c & ackq.entry[i].earlier > 0 then
        ackq.entry[i].earlier := ackq.entry[i].earlier - 1;
      endif;
    endif;
  endfor;
end;

function Holds(c: conn_t): boolean;
begin
  return exists s: wslot_t do slot[s].valid & slot[s].conn = c endexists;
end;

function OpenSlots(): 0..WALK_SLOTS;
var n: 0..WALK_SLOTS;
begin
  n := 0;
  for s: wslot_t do
    if !slot[s].valid then n := n + 1; endif;
  endfor;
  return n;
end;

function Walks(e: stage_t): boolean;
begin
  return e.valid & (e.src = SRC_ACK | e.src = SRC_CHECK);
end;

function ResultOwed(c: conn_t): boolean;
begin
  return exists s: wslot_t do
    slot[s].valid & slot[s].conn = c & slot[s].owed & !slot[s].inflight
  endexists;
end;

function BankIdle(): boolean;
begin
  return !tx_pin.valid & !ack_pin.valid & txq.count = 0 & ackq.count = 0
       & !check.valid & !held.valid & !result.valid & !rd.valid & !dstage.valid & !wb_pending;
end;

function SlotsFree(): boolean;
begin
  return forall s: wslot_t do !slot[s].valid endforall;
end;

-- ------------------------------------------------------------------
-- Bank arbiter, on the registers before an edge
-- ------------------------------------------------------------------

function Credit(): boolean;
var busy: 0..2;
begin
  busy := 0;
  if Walks(rd) then busy := busy + 1; endif;
  if Walks(dstage) then busy := busy + 1; endif;
  return OpenSlots() > busy;
end;

function HeldBack(c: conn_t): boolean;
begin
  return Holds(c) | (Walks(dstage) & dstage.conn = c);
end;

function CheckOk(): boolean;
begin
  return check.valid & Credit() & (!HeldBack(check.conn) | (ECO_ORDER & check_yielded));
end;

-- the check's connection has an ACK that restarts or closes at the head
function RestartAtHead(): boolean;
begin
  return check.valid & ackq.count > 0 & ackq.entry[0].conn = check.conn
       & ackq.entry[0].kind != ACK_DUP;
end;

-- eco2 count: position of the last (or first) matching ACK in a queue
function Position(q: queue_t; c: conn_t; first: boolean): qcount_t;
var n: qcount_t;
begin
  n := 0;
  for i: 0..QLEN-1 do
    if i < q.count & (n = 0 | !first) then
      if q.entry[i].conn = c & q.entry[i].kind != ACK_DUP then n := i + 1; endif;
    endif;
  endfor;
  return n;
end;

function HeldOk(): boolean;
begin
  return held.valid & ncount = 0
       & (!ECO2_HELD_CREDIT | (Credit() & !HeldBack(held.conn)));
end;

function Eco2CheckOk(): boolean;
begin
  return check.valid & nloaded & !held.valid & ncount = 0
       & Credit() & !HeldBack(check.conn);
end;

function MoveHeld(): boolean;
begin
  return ECO2_ORDER & check.valid & nloaded & ncount != 0 & !held.valid;
end;

-- a TX or ACK event is owed the next grant ahead of a check
function ShareDue(): boolean;
begin
  return check_run = SHARE_RUN
       & ((ackq.count > 0 & Credit() & ackq.entry[0].ahead = 0)
          | (txq.count > 0 & !HeldBack(txq.entry[0].conn)));
end;

function Pick(): pick_t;
var ack_ok : boolean;
var tx_ok  : boolean;
begin
  ack_ok := ackq.count > 0 & Credit() & ackq.entry[0].ahead = 0;
  tx_ok := txq.count > 0 & !HeldBack(txq.entry[0].conn);
  if result.valid then return PICK_RESULT; endif;
  if ECO2_ORDER then
    if HeldOk() & !ShareDue() then return PICK_HELD; endif;
    if Eco2CheckOk() & !ShareDue() then return PICK_CHECK; endif;
  elsif CheckOk() & !ShareDue() then
    -- The check waits with an ACK that waits for a TX of its connection,
    -- and TX events go on meanwhile.
    if ECO_ORDER & RestartAtHead() & !check_yielded then
      if ackq.entry[0].ahead = 0 then return PICK_ACK; endif;
      if tx_ok then return PICK_TX; endif;
      return PICK_NONE;
    endif;
    return PICK_CHECK;
  endif;
  if ack_ok & (ack_turn | !tx_ok) then return PICK_ACK; endif;
  if tx_ok then return PICK_TX; endif;
  return PICK_NONE;
end;

-- Timer outcome of an event on its record. A check arrives once the
-- deadline has passed, so DUE stands for the deadline that the block had
-- when it started, and a restart or an expiry moves it AHEAD.
function Next(r: record_t; src: source_t; kind: ack_kind_t): record_t;
var n: record_t;
begin
  n := r;
  n.count := (r.count + 1) % NCOUNT;
  switch src
  case SRC_TX:
    if r.timer = DISARMED then n.timer := AHEAD; endif;
  case SRC_ACK:
    if kind = ACK_CLOSE then
      n.timer := DISARMED;
    elsif kind = ACK_NEW & r.timer = DUE then
      n.timer := AHEAD;
    endif;
  case SRC_CHECK:
    if r.timer = DUE then n.timer := AHEAD; endif;
  else
  endswitch;
  return n;
end;

-- ------------------------------------------------------------------
-- Start states
-- ------------------------------------------------------------------

procedure ClearBank();
begin
  for w: word_t do
    for h: half_t do
      mem[w][h].count := 0;
      mem[w][h].timer := DUE;
    endfor;
  endfor;
  for c: conn_t do
    expected[c].count := 0;
    expected[c].timer := DUE;
  endfor;
  undefine tx_pin;
  tx_pin.valid := false;
  undefine ack_pin;
  ack_pin.valid := false;
  ack_probe := false;
  undefine txq;
  txq.count := 0;
  undefine ackq;
  ackq.count := 0;
  undefine check;
  check.valid := false;
  undefine result;
  result.valid := false;
  ack_turn := false;
  check_yielded := false;
  check_run := 0;
  undefine held;
  held.valid := false;
  ncount := 0;
  nloaded := false;
  own := 0;
  for s: wslot_t do
    undefine slot[s];
    slot[s].valid := false;
  endfor;
  undefine rd;
  rd.valid := false;
  undefine dstage;
  dstage.valid := false;
  wb_pending := false;
  wb_holds := false;
  undefine wb_addr;
  undefine wb_data;
  wb_probe := false;
  events := 0;
  probe_age := 0;
  probe_live := false;
  probe_clean := false;
end;

procedure ClearWheel();
begin
  now := 0;
  scan := 0;
  for b: bucket_t do
    for s: slot_t do
      undefine wheel[b][s];
      wheel[b][s].used := false;
    endfor;
  endfor;
  shadow := wheel;
  ins_valid := false;
  undefine ins_id;
  undefine ins_target;
  seq_state := IDLE;
  undefine seq_read;
  undefine seq_bucket;
  inserted := 0;
  undefine fire_at;
end;

procedure ClearWalker();
begin
  for p: page_t do
    released[p] := false;
    undefine link_next[p];
    undefine link_end[p];
  endfor;
  w_state := FREE;
  undefine w_head;
  undefine w_tail;
  undefine w_seq;
  w_flush := false;
  w_empty := false;
  w_open := false;
  w_resume := false;
  walk_rd := false;
  walk_d := false;
  undefine walk_page;
  close_due := 0;
  walk_reqs := 0;
  undefine merged_seq;
  merged_flush := false;
end;

ruleset u: unit_t do
  startstate "reset"
  begin
    focus := u;
    ClearBank();
    ClearWheel();
    ClearWalker();
    if u = WALKER then
      -- chain 0 -> 1 -> 2 ending at sequences 1, 2, 3
      for p: page_t do
        link_end[p] := p + 1;
        if p < NPAGE - 1 then link_next[p] := p + 1; endif;
      endfor;
      w_state := WALKING;
      w_head := 0;
      w_tail := NPAGE - 1;
      w_seq := 1;
      merged_seq := 1;
      walk_reqs := 1;
    endif;
  end;
end;

-- ------------------------------------------------------------------
-- Flow-table bank, one rising edge
-- ------------------------------------------------------------------

-- arrival 0 is none, 1 TX, 2 ACK, 3 expiry check, 4 chain result
-- free names a walk slot that the page-chain unit frees on this edge
-- room low stands for a full insert or page-chain request queue
-- Checks come for connection 0 only. The ACKs of connections 1 and 2
-- restart and walk, so they can fill the walk slots, and connection 1
-- shares word 0 with connection 0.
ruleset arrival: 0..4; c: conn_t; kind: ack_kind_t; walks: boolean;
        free: 0..WALK_SLOTS; room: boolean do
  rule "bank edge"
    focus = BANK
    & (arrival = 0 | arrival = 4 | events < NEVENT)
    & (arrival != 0 | c = 0)
    & (arrival = 2 | (kind = ACK_NEW & !walks))
    & (arrival != 1 | !tx_pin.valid) & (arrival != 2 | !ack_pin.valid)
    & (arrival != 3 | !check.valid)
    & (arrival != 3 | c = 0 | (ECO2_ORDER & c = 1))
    & (arrival != 2 | c = 0 | (kind = ACK_NEW & walks))
    & (arrival != 4 | (!result.valid & ResultOwed(c)))
    & (free = WALK_SLOTS | (slot[free].valid & !slot[free].owed & !slot[free].inflight))
  ==>
  var write_edge : boolean;
  var ready      : boolean;
  var check_ok   : boolean;
  var restart_head : boolean;
  var share_due  : boolean;
  var pick       : pick_t;
  var base       : data_t;
  var next_wb    : data_t;
  var rec        : record_t;
  var taken      : boolean;
  var entry      : entry_t;
  var idle       : boolean;
  var move       : boolean;
  var popped     : boolean;
  var loaded     : boolean;
  var before     : queue_t;
  var owner      : conn_t;
  begin
    idle := BankIdle() & SlotsFree();
    write_edge := wb_pending;

    -- arbiter, on the registers before the edge
    ready := room & !rd.valid & !write_edge;
    check_ok := CheckOk();
    restart_head := RestartAtHead();
    share_due := ShareDue();
    pick := Pick();
    move := MoveHeld();
    before := ackq;
    popped := false;
    loaded := false;

    -- The check meets a restart or close of its connection at the head
    -- of the ACK queue on an edge where it could be granted.
    if ready & !result.valid & check_ok & RestartAtHead() then
      check.met := true;
    endif;

    -- the age of a contended probe is not checked, so it stops counting
    if probe_live & probe_clean then
      probe_age := probe_age + 1;
      if arrival != 0 | !room then
        probe_clean := false;
        probe_age := 0;
      endif;
    endif;

    -- write
    if wb_pending then
      mem[wb_addr] := wb_data;
      wb_pending := false;
      if wb_probe then
        if probe_clean then
          assert probe_age = 5 "uncontended ACK does not commit on the fifth edge after acceptance";
        endif;
        probe_live := false;
        wb_probe := false;
      endif;
    endif;

    -- compare into the write-back register, bypass from the last word
    if dstage.valid then
      base := dstage.data;
      if wb_holds & wb_addr = Word(dstage.conn) then
        if WHOLE_WORD_BYPASS then
          base := wb_data;
        else
          base[Half(dstage.conn)] := wb_data[Half(dstage.conn)];
        endif;
      endif;
      rec := base[Half(dstage.conn)];

      switch dstage.src
      case SRC_TX:
        assert !Holds(dstage.conn) "TX request meets a walk entry";
      case SRC_CHECK:
        if rec.timer = DUE then
          assert !Holds(dstage.conn) "REFETCH or ABORT meets a walk entry";
          if ECO_ORDER then
            assert !dstage.met "expiry after meeting a restart or close of its connection";
          endif;
          if ECO2_ORDER then
            assert !dstage.met "expiry while a counted restarting ACK of its connection is queued ahead";
            assert !dstage.metal_yield "expiry where the metal revision yields to an ACK of its connection";
          endif;
        endif;
      case SRC_ACK:
        -- WALK: merge into the connection's slot or take a free one
        if dstage.walks then
          taken := false;
          for s: wslot_t do
            if slot[s].valid & slot[s].conn = dstage.conn then
              slot[s].owed := true;
              taken := true;
            endif;
          endfor;
          for s: wslot_t do
            if !taken & !slot[s].valid then
              slot[s].valid := true;
              slot[s].conn := dstage.conn;
              slot[s].owed := true;
              slot[s].inflight := false;
              taken := true;
            endif;
          endfor;
          assert taken "WALK without a free walk slot";
        endif;
      case SRC_RESULT:
        -- CLOSE of the result
        for s: wslot_t do
          if slot[s].valid & slot[s].conn = dstage.conn then
            assert slot[s].inflight "chain result without an open slot";
            slot[s].inflight := false;
          endif;
        endfor;
      endswitch;

      next_wb := base;
      next_wb[Half(dstage.conn)] := Next(rec, dstage.src, dstage.kind);
      expected[dstage.conn] := Next(expected[dstage.conn], dstage.src, dstage.kind);
      for h: half_t do
        if Word(dstage.conn) * 2 + h < NCONN then
          assert next_wb[h] = expected[Word(dstage.conn) * 2 + h] "lost record update";
        endif;
      endfor;
      wb_pending := true;
      wb_holds := true;
      wb_addr := Word(dstage.conn);
      wb_data := next_wb;
      wb_probe := dstage.probe;
      undefine dstage;
      dstage.valid := false;
    endif;

    -- slot_free, unless a WALK on this edge took the entry again
    if free != WALK_SLOTS then
      if !slot[free].owed then
        undefine slot[free];
        slot[free].valid := false;
      endif;
    endif;

    -- read register
    if rd.valid then
      dstage := rd;
      undefine rd;
      rd.valid := false;
    endif;

    -- grant and read
    if ready & pick != PICK_NONE then
      undefine rd;
      rd.valid := true;
      rd.probe := false;
      switch pick
      case PICK_RESULT:
        rd.src := SRC_RESULT;
        rd.conn := result.conn;
        undefine result;
        result.valid := false;
      case PICK_HELD:
        assert own = 0 "held check granted with a non-zero count";
        assert !share_due "check granted while an event is owed the grant";
        if check_run < SHARE_RUN then check_run := check_run + 1; endif;
        rd.src := SRC_CHECK;
        rd.conn := held.conn;
        rd.met := own != 0;
        rd.metal_yield := false;
        undefine held;
        held.valid := false;
      case PICK_CHECK:
        assert !share_due "check granted while an event is owed the grant";
        if check_run < SHARE_RUN then check_run := check_run + 1; endif;
        rd.src := SRC_CHECK;
        rd.conn := check.conn;
        rd.met := check.met;
        if ECO2_ORDER then
          rd.met := own != 0;
          rd.metal_yield := check.met;
          nloaded := false;
        endif;
        undefine check;
        check.valid := false;
        check_yielded := false;
      case PICK_ACK:
        assert ackq.entry[0].earlier = 0 "ACK granted ahead of an earlier TX of its connection";
        rd.src := SRC_ACK;
        rd.conn := ackq.entry[0].conn;
        rd.kind := ackq.entry[0].kind;
        rd.walks := ackq.entry[0].walks;
        rd.probe := ack_probe;
        ack_probe := false;
        Pop(ackq);
        popped := true;
        ack_turn := false;
        check_run := 0;
        -- an ACK granted in its turn while the check is masked yields
        -- only if it restarts or closes the check's connection
        if check_ok & ECO_ORDER & restart_head then check_yielded := true; endif;
      case PICK_TX:
        rd.src := SRC_TX;
        rd.conn := txq.entry[0].conn;
        TxGranted(txq.entry[0].conn);
        Pop(txq);
        ack_turn := true;
        check_run := 0;
      endswitch;
      rd.data := mem[Word(rd.conn)];
      if probe_live & !rd.probe then
        probe_clean := false;
        probe_age := 0;
      endif;
    endif;

    -- pin registers into the bank queues, held while a queue is full
    if tx_pin.valid & txq.count < QLEN then
      undefine entry;
      entry.conn := tx_pin.conn;
      Push(txq, entry);
      undefine tx_pin;
      tx_pin.valid := false;
    endif;
    if ack_pin.valid & ackq.count < QLEN then
      entry.conn := ack_pin.conn;
      entry.kind := ack_pin.kind;
      entry.walks := ack_pin.walks;
      entry.ahead := ack_pin.ahead;
      entry.earlier := ack_pin.earlier;
      Push(ackq, entry);
      undefine ack_pin;
      ack_pin.valid := false;
    endif;

    -- new arrivals
    switch arrival
    case 1:
      tx_pin.valid := true;
      tx_pin.conn := c;
    case 2:
      ack_pin.valid := true;
      ack_pin.conn := c;
      ack_pin.kind := kind;
      ack_pin.walks := walks;
      ack_pin.ahead := TxAhead(c);
      ack_pin.earlier := TxOf(c);
      if idle & !probe_live then
        probe_live := true;
        probe_clean := true;
        probe_age := 0;
        ack_probe := true;
      endif;
    case 3:
      check.valid := true;
      check.conn := c;
      check.met := false;
      loaded := true;
    case 4:
      result.valid := true;
      result.conn := c;
      for s: wslot_t do
        if slot[s].valid & slot[s].conn = c then
          slot[s].owed := false;
          slot[s].inflight := true;
        endif;
      endfor;
    else
    endswitch;
    if arrival != 0 & arrival != 4 then events := events + 1; endif;

    -- eco2: move to H, then load or decrement the count on the queue
    -- as it stands after this edge. A check that still waits in C with
    -- a zero count loads it again.
    if ECO2_ORDER then
      if move then
        held.valid := true;
        held.conn := check.conn;
        held.met := false;
        undefine check;
        check.valid := false;
        nloaded := false;
      endif;
      if check.valid & !held.valid
         & (loaded | (ready & pick = PICK_HELD) | (!ECO2_LOAD_ONCE & nloaded & ncount = 0))
         | (ECO2_SECOND_LOADS & loaded) then
        if ECO2_PRESENT_COUNT then
          ncount := Position(before, check.conn, ECO2_FIRST_MATCH);
        else
          ncount := Position(ackq, check.conn, ECO2_FIRST_MATCH);
        endif;
        nloaded := true;
        if !held.valid then own := Position(ackq, check.conn, ECO2_FIRST_MATCH); endif;
      elsif popped then
        if !ECO2_NO_DECREMENT & ncount > 0 then ncount := ncount - 1; endif;
        if own > 0 then own := own - 1; endif;
      endif;
      if !check.valid & !held.valid then
        ncount := 0;
        own := 0;
        nloaded := false;
      endif;
    endif;
  end;
end;

-- The probe flag follows one ACK from its pin register to the queue.
invariant "probe stays with its ACK"
  !ack_probe | ack_pin.valid | ackq.count > 0 | focus != BANK;

invariant "bank commits every event"
  focus != BANK | !BankIdle()
  | forall w: word_t do forall h: half_t do
      w * 2 + h >= NCONN | mem[w][h] = expected[w * 2 + h]
    endforall endforall;

invariant "a connection holds one walk slot at most"
  forall s: wslot_t do forall t: wslot_t do
    s = t | !slot[s].valid | !slot[t].valid | slot[s].conn != slot[t].conn
  endforall endforall;

invariant "yield flag only with a waiting check"
  !check_yielded | check.valid;

invariant "count never exceeds the queue count"
  !ECO2_ORDER | ncount <= ackq.count;

invariant "a check in C with H empty owns the count"
  !ECO2_ORDER | focus != BANK | !check.valid | held.valid | nloaded;

-- Every step of the bank is bounded by its events, so a state that can
-- still move on its next edge, with room and with the page-chain unit
-- answering, cannot end in a deadlock.
invariant "bank never stops with work left"
  focus != BANK | (BankIdle() & SlotsFree())
  | rd.valid | dstage.valid | wb_pending
  | (tx_pin.valid & txq.count < QLEN) | (ack_pin.valid & ackq.count < QLEN)
  | (exists s: wslot_t do slot[s].valid & !slot[s].inflight endexists)
  | MoveHeld() | Pick() != PICK_NONE;

-- ------------------------------------------------------------------
-- Wheel sequencer, one rising edge
-- ------------------------------------------------------------------

function FreeSlot(d: bucket_data_t): 0..NSLOT;
begin
  for s: slot_t do
    if !d[s].used then return s; endif;
  endfor;
  return NSLOT;
end;

-- Placement over the read words, NBUCKET when none is free.
function Choose(target: tick_t): 0..TICKS;
var t: tick_t;
begin
  for k: 0..SPILL do
    t := (target + k) % TICKS;
    if FreeSlot(seq_read[t % NBUCKET]) != NSLOT then return t; endif;
  endfor;
  t := (target + TICKS - 1) % TICKS;
  while Before(scan, t) do
    if FreeSlot(seq_read[t % NBUCKET]) != NSLOT then return t; endif;
    t := (t + TICKS - 1) % TICKS;
  endwhile;
  t := (target + SPILL + 1) % TICKS;
  while (t + TICKS - scan - 1) % TICKS < NBUCKET do
    if FreeSlot(seq_read[t % NBUCKET]) != NSLOT then return t; endif;
    t := (t + 1) % TICKS;
  endwhile;
  return TICKS;
end;

-- offset 0 is no insert, else the deadline is now + offset
ruleset offset: 0..HALF - 1; tick: boolean do
  rule "wheel edge"
    focus = WHEEL & (offset = 0 | (inserted < NINSERT & !ins_valid))
    & (!tick | (now + TICKS - scan) % TICKS < 1)
  ==>
  var t: 0..TICKS;
  var s: slot_t;
  var distance: 0..TICKS;
  begin
    switch seq_state

    case SCAN_READ:
      seq_state := SCAN_WRITE;

    case SCAN_WRITE:
      for k: slot_t do
        if seq_read[seq_bucket][k].used then
          if seq_read[seq_bucket][k].rounds = 0 then
            assert fire_at[seq_read[seq_bucket][k].id] = (scan + 1) % TICKS "entry fires in the wrong tick";
            undefine fire_at[seq_read[seq_bucket][k].id];
            undefine seq_read[seq_bucket][k];
            seq_read[seq_bucket][k].used := false;
          else
            seq_read[seq_bucket][k].rounds := seq_read[seq_bucket][k].rounds - 1;
          endif;
        endif;
      endfor;
      for k: slot_t do
        if shadow[seq_bucket][k].used then
          if shadow[seq_bucket][k].rounds = 0 then
            undefine shadow[seq_bucket][k];
            shadow[seq_bucket][k].used := false;
          else
            shadow[seq_bucket][k].rounds := shadow[seq_bucket][k].rounds - 1;
          endif;
        endif;
      endfor;
      wheel[seq_bucket] := seq_read[seq_bucket];
      scan := (scan + 1) % TICKS;
      undefine seq_read;
      undefine seq_bucket;
      seq_state := IDLE;

    case INS_READ:
      seq_state := INS_WRITE;

    case INS_WRITE:
      t := Choose(ins_target);
      if t != TICKS then
        s := FreeSlot(seq_read[t % NBUCKET]);
        distance := (t + TICKS - scan - 1) % TICKS;
        seq_read[t % NBUCKET][s].used := true;
        seq_read[t % NBUCKET][s].id := ins_id;
        if distance / NBUCKET > MAXROUNDS then
          seq_read[t % NBUCKET][s].rounds := MAXROUNDS;
        else
          seq_read[t % NBUCKET][s].rounds := distance / NBUCKET;
        endif;
        fire_at[ins_id] := t;
        wheel[t % NBUCKET] := seq_read[t % NBUCKET];
        shadow[t % NBUCKET][s] := seq_read[t % NBUCKET][s];
        undefine ins_id;
        undefine ins_target;
        ins_valid := false;
      endif;
      undefine seq_read;
      seq_state := IDLE;

    case IDLE:
      -- the scan goes first so that the tick is never late
      if scan != now then
        seq_bucket := (scan + 1) % NBUCKET;
        seq_read := wheel;
        seq_state := SCAN_READ;
      elsif ins_valid then
        seq_read := wheel;
        seq_state := INS_READ;
      endif;

    endswitch;

    -- the shadow copy takes every change at once, so a stale write-back shows
    for b: bucket_t do
      if seq_state = IDLE then
        assert wheel[b] = shadow[b] "lost wheel entry";
      endif;
    endfor;

    if tick then now := (now + 1) % TICKS; endif;

    if offset != 0 then
      ins_valid := true;
      ins_id := inserted;
      if Before(scan, (now + offset) % TICKS) then
        ins_target := (now + offset) % TICKS;
      else
        ins_target := (scan + 1) % TICKS;
      endif;
      inserted := inserted + 1;
    endif;
  end;
end;

-- ------------------------------------------------------------------
-- Walk table and walker, one rising edge
-- ------------------------------------------------------------------

-- request 0 is none, 1 a WALK that merges, with seq and flush
ruleset request: 0..1; seq: 1..NPAGE; flush: boolean do
  rule "walker edge"
    focus = WALKER
    & (request = 0 | (walk_reqs < NWALKREQ & w_state != FREE & close_due != 1))
    & (request = 1 | (seq = 1 & !flush))
    & (request = 0 | Covers(seq, merged_seq))
  ==>
  var stop     : boolean;
  var covered  : boolean;
  var merge_at_stop : boolean;
  begin
    stop := false;

    -- decision on the registered link, against the entry as it stands
    if walk_d then
      covered := w_flush | Covers(w_seq, link_end[walk_page]);
      if covered & walk_page = w_tail & !w_flush then
        stop := true;
      elsif covered then
        assert !released[walk_page] "page released twice";
        released[walk_page] := true;
        if walk_page = w_tail then
          w_empty := true;
          stop := true;
        else
          w_head := link_next[walk_page];
        endif;
      else
        stop := true;
      endif;
      walk_d := false;
      undefine walk_page;
    endif;

    -- link read data registered
    if walk_rd then
      walk_rd := false;
      walk_d := true;
      walk_page := w_head;
    endif;

    -- merge, which sees the state of the entry before this edge
    merge_at_stop := false;
    if request = 1 then
      if !Covers(w_seq, seq) then w_seq := seq; endif;
      w_flush := w_flush | flush;
      if !Covers(merged_seq, seq) then merged_seq := seq; endif;
      merged_flush := merged_flush | flush;
      walk_reqs := walk_reqs + 1;
      if w_state = STOPPED then
        if w_open then
          w_resume := true;
        else
          w_state := WALKING;
        endif;
      elsif stop then
        merge_at_stop := true;
      endif;
    endif;

    -- close from the engine, two edges after the result
    if close_due = 1 then
      close_due := 0;
      w_open := false;
      if w_resume then
        w_resume := false;
        w_state := WALKING;
      else
        -- entry freed: every page the merged walks cover has gone, but
        -- for a covered tail without flush
        for p: page_t do
          if !released[p] & (merged_flush | (Covers(merged_seq, link_end[p]) & p != w_tail)) then
            error "merged walk lost";
          endif;
          if released[p] & !merged_flush & p = w_tail then
            error "tail released without flush";
          endif;
        endfor;
        w_state := FREE;
      endif;
    elsif close_due = 2 then
      close_due := 1;
    endif;

    -- stop and chain result
    if stop then
      if merge_at_stop & MERGE_AT_STOP_RESUMES & !w_empty then
        w_resume := true;
      endif;
      w_state := STOPPED;
      w_open := true;
      close_due := 2;
    endif;

    -- next link read, only with nothing in flight
    if w_state = WALKING & !walk_rd & !walk_d & !stop then
      if w_empty then
        w_state := STOPPED;
        w_open := true;
        close_due := 2;
      else
        walk_rd := true;
      endif;
    endif;
  end;
end;
