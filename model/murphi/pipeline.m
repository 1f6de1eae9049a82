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
  data_t    : array [half_t] of count_t;
  source_t  : enum { SRC_RESULT, SRC_CHECK, SRC_ACK, SRC_TX };
  qcount_t  : 0..QLEN;
  age_t     : 0..15;

  event_t : record
    valid : boolean;
    conn  : conn_t;
  end;

  queue_t : record
    count : qcount_t;
    conn  : array [0..QLEN-1] of conn_t;
  end;

  stage_t : record
    valid  : boolean;
    conn   : conn_t;
    probe  : boolean;
    data   : data_t;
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
  expected  : array [conn_t] of count_t;
  tx_pin    : event_t;
  ack_pin   : event_t;
  ack_probe : boolean;
  txq       : queue_t;
  ackq      : queue_t;
  check     : event_t;
  result    : event_t;
  ack_turn  : boolean;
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

procedure Push(var q: queue_t; c: conn_t);
begin
  assert q.count < QLEN "bank queue overflow";
  q.conn[q.count] := c;
  q.count := q.count + 1;
end;

procedure Pop(var q: queue_t);
begin
  if q.count = 2 then q.conn[0] := q.conn[1]; endif;
  q.count := q.count - 1;
  undefine q.conn[q.count];
end;

function BankIdle(): boolean;
begin
  return !tx_pin.valid & !ack_pin.valid & txq.count = 0 & ackq.count = 0
       & !check.valid & !result.valid & !rd.valid & !dstage.valid & !wb_pending;
end;

-- ------------------------------------------------------------------
-- Start states
-- ------------------------------------------------------------------

procedure ClearBank();
begin
  for w: word_t do
    for h: half_t do mem[w][h] := 0; endfor;
  endfor;
  for c: conn_t do expected[c] := 0; endfor;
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
ruleset arrival: 0..4; c: conn_t do
  rule "bank edge"
    focus = BANK & (arrival = 0 | events < NEVENT) & (arrival != 0 | c = 0)
    & (arrival != 1 | !tx_pin.valid) & (arrival != 2 | !ack_pin.valid)
    & (arrival != 3 | !check.valid) & (arrival != 4 | !result.valid)
  ==>
  var write_edge : boolean;
  var grant      : boolean;
  var src        : source_t;
  var gconn      : conn_t;
  var gprobe     : boolean;
  var base       : data_t;
  var next_wb    : data_t;
  var idle       : boolean;
  begin
    idle := BankIdle();
    write_edge := wb_pending;

    if probe_live then
      probe_age := probe_age + 1;
      if arrival != 0 then probe_clean := false; endif;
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
      next_wb := base;
      next_wb[Half(dstage.conn)] := (base[Half(dstage.conn)] + 1) % NCOUNT;
      expected[dstage.conn] := (expected[dstage.conn] + 1) % NCOUNT;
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

    -- read register
    if rd.valid then
      dstage := rd;
      undefine rd;
      rd.valid := false;
    endif;

    -- arbiter and read, never on a write edge and one event per two cycles
    grant := false;
    if !write_edge & !dstage.valid then
      if result.valid then
        grant := true; src := SRC_RESULT; gconn := result.conn;
      elsif check.valid then
        grant := true; src := SRC_CHECK; gconn := check.conn;
      elsif ackq.count > 0 & (ack_turn | txq.count = 0) then
        grant := true; src := SRC_ACK; gconn := ackq.conn[0];
      elsif txq.count > 0 then
        grant := true; src := SRC_TX; gconn := txq.conn[0];
      endif;
    endif;
    gprobe := false;
    if grant then
      switch src
      case SRC_RESULT: undefine result; result.valid := false;
      case SRC_CHECK: undefine check; check.valid := false;
      case SRC_ACK:
        gprobe := ack_probe;
        ack_probe := false;
        Pop(ackq);
        ack_turn := false;
      case SRC_TX: Pop(txq); ack_turn := true;
      endswitch;
      rd.valid := true;
      rd.conn := gconn;
      rd.probe := gprobe;
      rd.data := mem[Word(gconn)];
      if probe_live & !gprobe then probe_clean := false; endif;
    endif;

    -- pin registers into the bank queues
    if tx_pin.valid then
      Push(txq, tx_pin.conn);
      undefine tx_pin;
      tx_pin.valid := false;
    endif;
    if ack_pin.valid then
      Push(ackq, ack_pin.conn);
      undefine ack_pin;
      ack_pin.valid := false;
    endif;

    -- new arrivals
    switch arrival
    case 1:
      tx_pin.valid := true; tx_pin.conn := c;
    case 2:
      ack_pin.valid := true; ack_pin.conn := c;
      if idle & !probe_live then
        probe_live := true;
        probe_clean := true;
        probe_age := 0;
        ack_probe := true;
      endif;
    case 3:
      check.valid := true; check.conn := c;
    case 4:
      result.valid := true; result.conn := c;
    else
    endswitch;
    if arrival != 0 then events := events + 1; endif;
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
