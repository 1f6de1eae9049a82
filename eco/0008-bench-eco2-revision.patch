--- a/tb/quirpon_rts_tb.sv
+++ b/tb/quirpon_rts_tb.sv
@@ -65,6 +65,11 @@
   localparam bit     METAL_REVISION = 1'b1;
   localparam int     TICK_MIN       = METAL_REVISION ? 32 : 16;
 
+  // Revision of the arbiter's check hold. The eco2 revision grants an
+  // expiry check only after every ACK that restarts or closes its
+  // connection and was in the bank's ACK queue when the check loaded.
+  localparam bit     ECO2_REVISION = 1'b1;
+
   // ================================================================
   // Clocks and pins
   // ================================================================
@@ -2041,8 +2046,12 @@
     return ECO_REVISION ? eco_value : base_value;
   endfunction
 
+  function automatic int by_eco2(input int earlier_value, input int eco2_value);
+    return ECO2_REVISION ? eco2_value : earlier_value;
+  endfunction
+
   function automatic string revision_name();
-    return ECO_REVISION ? "ECO" : "base";
+    return ECO2_REVISION ? "eco2" : ECO_REVISION ? "ECO" : "base";
   endfunction
 
   function automatic void build_chain(input int c, input int pages, input int rto_ticks);
@@ -2074,9 +2083,9 @@
 
   task automatic meet_check(input string label, input int kind, input int x, input int blockers[3],
                             input int other, input int late_conn,
-                            input int rtx_base, input int rtx_eco,
-                            input int expiries_base, input int expiries_eco,
-                            input int stale_base, input int stale_eco);
+                            input int rtx_base, input int rtx_eco, input int rtx_eco2,
+                            input int expiries_base, input int expiries_eco, input int expiries_eco2,
+                            input int stale_base, input int stale_eco, input int stale_eco2);
     longint expiries_before;
     longint expiries_after;
     longint stale_before;
@@ -2143,9 +2152,9 @@
       set_window(x, release_at, t_rto[x]);
 
     // Outcome of the revision
-    rtx_expected      = by_revision(rtx_base, rtx_eco);
-    expiries_expected = by_revision(expiries_base, expiries_eco);
-    stale_expected    = by_revision(stale_base, stale_eco);
+    rtx_expected      = by_eco2(by_revision(rtx_base, rtx_eco), rtx_eco2);
+    expiries_expected = by_eco2(by_revision(expiries_base, expiries_eco), expiries_eco2);
+    stale_expected    = by_eco2(by_revision(stale_base, stale_eco), stale_eco2);
     $display("ordering: %s: conn %0d rtx %0d, EXPIRIES +%0d, STALE +%0d (%s revision expects %0d, +%0d, +%0d)",
              label, x, rtx_count[x], expiries_after - expiries_before, stale_after - stale_before,
              revision_name(), rtx_expected, expiries_expected, stale_expected);
@@ -2173,6 +2182,339 @@
     end
   endtask
 
+  // ----------------------------------------------------------------
+  // Checks held behind queued ACKs
+  // ----------------------------------------------------------------
+  // Each case of the eco2 revision holds every walk slot of its bank,
+  // queues its ACKs and lets the check of x come due behind them. An
+  // expiry of the next bank falls due while the check is held. Where a
+  // check waits in the wheel's check register instead, which stops the
+  // scanner, that expiry falls due just after the slots are freed.
+  localparam int ACK_NEW_DATA  = 0;
+  localparam int ACK_DUPLICATE = 1;
+  localparam int ACK_CLOSE     = 2;
+  localparam int HELD_CASES    = 10;
+  localparam int HELD_ACKS     = 6;
+
+  // Times in ticks after the nominal deadline of x
+  typedef struct {
+    string label;
+    int    bank;
+    int    x;
+    int    x_pages;
+    int    second;       // second connection of the bank, or -1
+    int    second_at;    // its deadline
+    int    late;         // connection of the next bank
+    int    late_at;      // its deadline
+    bit    one_slot;     // one slot freed at 2, the rest at hold_ticks
+    int    hold_ticks;
+    int    acks_after;   // ACKs of x offered at 2
+    int    stream;       // ACKs of x offered after the release
+    int    tx_events;    // TX events offered with the release
+    int    rtx;
+    int    second_rtx;
+    int    expiries;
+    int    stale;
+    int    stale_held;   // STALE step with every slot held, or -1
+  } held_case_t;
+
+  // Fixed arrays rather than queues, because Verilator kept only the
+  // last push_back to an element of a short array of queues
+  held_case_t held_cases     [HELD_CASES];
+  int         held_blockers  [HELD_CASES][3];
+  int         held_ack_conns [HELD_CASES][HELD_ACKS];
+  int         held_ack_kinds [HELD_CASES][HELD_ACKS];
+  int         held_ack_count [HELD_CASES];
+  int         next_case_index = 200;
+
+  function automatic int case_conn(input int bank);
+    int c;
+    c = bank + 4 * next_case_index;
+    next_case_index++;
+    return c;
+  endfunction
+
+  // With one_slot the blockers are those of the reset case, and a short
+  // pulse of rel_ready frees exactly the third one's slot
+  function automatic void new_held_case(input int j, input string label, input int bank, input bit one_slot);
+    held_case_t hc;
+    hc.label      = label;
+    hc.bank       = bank;
+    hc.x          = case_conn(bank);
+    hc.x_pages    = 1;
+    hc.second     = -1;
+    hc.second_at  = 0;
+    hc.late       = case_conn((bank + 1) % 4);
+    hc.late_at    = 1;
+    hc.one_slot   = one_slot;
+    hc.hold_ticks = one_slot ? 6 : 4;
+    hc.acks_after = 0;
+    hc.stream     = 0;
+    hc.tx_events  = 0;
+    hc.rtx        = 0;
+    hc.second_rtx = 0;
+    hc.expiries   = 1;
+    hc.stale      = 0;
+    hc.stale_held = -1;
+    held_cases[j] = hc;
+    held_ack_count[j] = 0;
+    for (int i = 0; i < 3; i++) begin
+      held_blockers[j][i] = case_conn(bank);
+      build_chain(held_blockers[j][i], one_slot ? ((i == 2) ? 2 : 24) : 6, 4095);
+    end
+  endfunction
+
+  function automatic void queue_ack(input int j, input int c, input int kind);
+    held_ack_conns[j][held_ack_count[j]] = c;
+    held_ack_kinds[j][held_ack_count[j]] = kind;
+    held_ack_count[j]++;
+  endfunction
+
+  function automatic int ahead_conn(input int j, input int pages);
+    int c;
+    c = case_conn(held_cases[j].bank);
+    build_chain(c, pages, 4095);
+    return c;
+  endfunction
+
+  function automatic void plan_held_cases();
+    // ACK of x third and fourth
+    new_held_case(0, "ACK of x third in the queue", 1, 1'b0);
+    queue_ack(0, ahead_conn(0, 2), ACK_NEW_DATA);
+    queue_ack(0, ahead_conn(0, 2), ACK_NEW_DATA);
+    queue_ack(0, held_cases[0].x, ACK_NEW_DATA);
+
+    new_held_case(1, "duplicate ACK of x first, new_data ACK of x fourth", 2, 1'b0);
+    queue_ack(1, held_cases[1].x, ACK_DUPLICATE);
+    queue_ack(1, ahead_conn(1, 2), ACK_NEW_DATA);
+    queue_ack(1, ahead_conn(1, 2), ACK_NEW_DATA);
+    queue_ack(1, held_cases[1].x, ACK_NEW_DATA);
+
+    // TX events of the bank are offered as the slots free
+    new_held_case(2, "ACK of x second, TX events in turn", 3, 1'b0);
+    queue_ack(2, ahead_conn(2, 2), ACK_NEW_DATA);
+    queue_ack(2, held_cases[2].x, ACK_NEW_DATA);
+    held_cases[2].tx_events = 10;
+
+    // The close takes the one slot freed, so the ACK of x then waits for
+    // a walk to end while the next bank's expiry falls due
+    new_held_case(3, "ACK of x behind a close of a 64-page chain", 0, 1'b1);
+    queue_ack(3, ahead_conn(3, 64), ACK_CLOSE);
+    queue_ack(3, held_cases[3].x, ACK_NEW_DATA);
+    held_cases[3].late_at = 3;
+
+    // The close of x takes the one slot freed and its flush stalls, so
+    // the held check must be granted with every slot held
+    new_held_case(4, "close of x, every walk slot held", 1, 1'b1);
+    held_cases[4].x_pages    = 12;
+    held_cases[4].stale      = 1;
+    held_cases[4].stale_held = 1;
+    queue_ack(4, held_cases[4].x, ACK_CLOSE);
+
+    // Four ACKs in the queue and one in the pin register when the check
+    // loads, and a stream of ACKs of x after the release that outlasts
+    // the second connection's deadline
+    new_held_case(5, "several ACKs of x queued and more arriving", 2, 1'b0);
+    queue_ack(5, ahead_conn(5, 2), ACK_NEW_DATA);
+    for (int i = 0; i < 4; i++)
+      queue_ack(5, held_cases[5].x, ACK_NEW_DATA);
+    held_cases[5].stream     = 24;
+    held_cases[5].second     = case_conn(2);
+    held_cases[5].second_at  = 6;
+    held_cases[5].second_rtx = 1;
+    held_cases[5].expiries   = 2;
+
+    // The second check comes due while the first is held, and the ACK of
+    // its own connection is ahead of the ACK of x
+    new_held_case(6, "second check of the bank while the first is held", 3, 1'b0);
+    held_cases[6].second     = case_conn(3);
+    held_cases[6].second_at  = 1;
+    held_cases[6].hold_ticks = 3;
+    held_cases[6].late_at    = 4;
+    queue_ack(6, held_cases[6].second, ACK_NEW_DATA);
+    queue_ack(6, held_cases[6].x, ACK_NEW_DATA);
+
+    // Stated scope, both retransmit
+    new_held_case(7, "ACK of x in the pin register", 0, 1'b0);
+    for (int i = 0; i < 4; i++)
+      queue_ack(7, ahead_conn(7, 2), ACK_NEW_DATA);
+    queue_ack(7, held_cases[7].x, ACK_NEW_DATA);
+    held_cases[7].late_at  = 5;
+    held_cases[7].rtx      = 1;
+    held_cases[7].expiries = 2;
+
+    new_held_case(8, "duplicate ACK of x alone", 1, 1'b0);
+    queue_ack(8, held_cases[8].x, ACK_DUPLICATE);
+    held_cases[8].late_at  = 5;
+    held_cases[8].rtx      = 1;
+    held_cases[8].expiries = 2;
+
+    // The ACK of x reaches the queue head while the check waits for walk
+    // credit. The ECO revision's head-ACK yield takes it, and the eco2
+    // revision's count, loaded again while it is zero, counts it.
+    new_held_case(9, "ACK of x queued after the check loaded", 2, 1'b0);
+    held_cases[9].acks_after = 1;
+    held_cases[9].late_at    = 5;
+  endfunction
+
+  // x of case j is armed at start + 50 j ticks, the second and the late
+  // connection the given number of ticks after x
+  task automatic arm_held_cases(input longint start);
+    for (int j = 0; j < HELD_CASES; j++) begin
+      while (cycle < start + longint'(50 * j) * tick_period)
+        @(negedge clk);
+      build_chain(held_cases[j].x, held_cases[j].x_pages, 1024);
+      wait_inputs_idle();
+      for (int t = 1; t <= 8; t++) begin
+        if (t == held_cases[j].late_at || (held_cases[j].second >= 0 && t == held_cases[j].second_at)) begin
+          while (cycle < t_start[held_cases[j].x] + longint'(t) * tick_period - 1)
+            @(negedge clk);
+          if (held_cases[j].second >= 0 && t == held_cases[j].second_at)
+            build_chain(held_cases[j].second, 1, 1024);
+          if (t == held_cases[j].late_at)
+            void'(do_append(held_cases[j].late, 1024, 300, 0));
+          wait_inputs_idle();
+        end
+      end
+    end
+  endtask
+
+  // A retransmit request of c, if one comes, is judged by the case
+  function automatic void hold_race(input int c);
+    race_until[c] = NEVER;
+    race_abort[c] = 1'b0;
+    race_retry[c] = t_retry[c] + 1;
+  endfunction
+
+  // The nominal deadline is taken before the case, since an expiry
+  // moves e_nom to the next one
+  task automatic check_lateness(input string label, input int c, input longint due, input string what);
+    longint lateness;
+    while (rtx_count[c] == 0 && cycle <= due + 16 * tick_period)
+      @(negedge clk);
+    if (rtx_count[c] == 0) begin
+      fail($sformatf("%s: %s, conn %0d, sent no retransmit request within 16 ticks of its nominal deadline",
+                     label, what, c));
+      return;
+    end
+    lateness = rtx_first[c] - due;
+    $display("ordering: %s: %s, conn %0d, rtx %0d cycles after its nominal deadline", label, what, c, lateness);
+    if (lateness > ORDERING_LATENESS)
+      fail($sformatf("%s: %s, conn %0d, retransmitted %0d cycles after its nominal deadline, bound %0d", label,
+                     what, c, lateness, ORDERING_LATENESS));
+  endtask
+
+  task automatic held_check(input int j);
+    held_case_t hc;
+    longint due;
+    longint late_due;
+    longint second_due;
+    longint release_at;
+    longint expiries_before;
+    longint expiries_after;
+    longint stale_before;
+    longint stale_held;
+    longint stale_after;
+    int c;
+
+    // Slots held, ACKs queued
+    hc         = held_cases[j];
+    due        = e_nom[hc.x];
+    late_due   = e_nom[hc.late];
+    second_due = (hc.second >= 0) ? e_nom[hc.second] : 0;
+    if (cycle > due - 400)
+      fail($sformatf("%s: case started %0d cycles late", hc.label, cycle - (due - 400)));
+    while (cycle < due - 400)
+      @(negedge clk);
+    if (rtx_count[hc.x] != 0)
+      fail($sformatf("%s: conn %0d retransmitted before the case started", hc.label, hc.x));
+    stall_walks(held_blockers[j]);
+    for (int i = 0; i < held_ack_count[j]; i++) begin
+      c = held_ack_conns[j][i];
+      case (held_ack_kinds[j][i])
+        ACK_DUPLICATE: do_ack(c, ack_sent[c], 1'b0, 0, 0);
+        ACK_CLOSE:     do_close(c, 0);
+        default:       do_ack(c, ack_sent[c], 1'b1, 0, 0);
+      endcase
+    end
+    wait_inputs_idle();
+    hold_race(hc.x);
+    if (hc.second >= 0 && hc.second_rtx == 0)
+      hold_race(hc.second);
+    read_counter(REG_EXPIRIES, expiries_before);
+    read_counter(REG_STALE, stale_before);
+
+    // ACKs after the load, or one slot freed
+    while (cycle < due + 2 * tick_period)
+      @(negedge clk);
+    for (int i = 0; i < hc.acks_after; i++)
+      do_ack(hc.x, ack_sent[hc.x], 1'b1, 0, 0);
+    if (hc.one_slot) begin
+      rel_hold = 1'b0;
+      wait_cycles(10);
+      rel_hold = 1'b1;
+      while (cycle < due + 4 * tick_period)
+        @(negedge clk);
+      read_counter(REG_STALE, stale_held);
+      if (hc.stale_held >= 0 && stale_held - stale_before != hc.stale_held)
+        fail($sformatf("%s: STALE rose by %0d while every slot was held, the %s revision counts %0d", hc.label,
+                       stale_held - stale_before, revision_name(), hc.stale_held));
+    end
+
+    while (cycle < due + longint'(hc.hold_ticks) * tick_period)
+      @(negedge clk);
+    if (rtx_count[hc.x] != 0)
+      fail($sformatf("%s: conn %0d retransmitted before the slots were freed", hc.label, hc.x));
+
+    // Slots freed
+    for (int i = 0; i < hc.tx_events; i++)
+      void'(do_append(case_conn(hc.bank), 4095, 300, 0));
+    release_at = cycle;
+    rel_hold = 1'b0;
+    for (int i = 0; i < hc.stream; i++)
+      do_ack(hc.x, ack_sent[hc.x], 1'b1, 0, 12);
+    wait_cycles(12 * tick_period);
+    wait_inputs_idle();
+    read_counter(REG_EXPIRIES, expiries_after);
+    read_counter(REG_STALE, stale_after);
+    race_until[hc.x] = -1;
+    if (hc.second >= 0 && hc.second_rtx == 0)
+      race_until[hc.second] = -1;
+
+    // The queued ACKs restarted the timers when they were granted, after
+    // the slots were freed
+    if (hc.stream == 0 && t_state[hc.x] == 1)
+      set_window(hc.x, release_at, t_rto[hc.x]);
+    if (hc.second >= 0 && hc.second_rtx == 0 && t_state[hc.second] == 1)
+      set_window(hc.second, release_at, t_rto[hc.second]);
+
+    // Outcome
+    $display("ordering: %s: conn %0d rtx %0d, EXPIRIES +%0d, STALE +%0d (%s revision expects %0d, +%0d, +%0d)",
+             hc.label, hc.x, rtx_count[hc.x], expiries_after - expiries_before, stale_after - stale_before,
+             revision_name(), hc.rtx, hc.expiries, hc.stale);
+    if (rtx_count[hc.x] != hc.rtx)
+      fail($sformatf("%s: conn %0d sent %0d retransmit requests, the %s revision sends %0d", hc.label, hc.x,
+                     rtx_count[hc.x], revision_name(), hc.rtx));
+    if (expiries_after - expiries_before != hc.expiries)
+      fail($sformatf("%s: EXPIRIES rose by %0d, the %s revision counts %0d", hc.label,
+                     expiries_after - expiries_before, revision_name(), hc.expiries));
+    if (stale_after - stale_before != hc.stale)
+      fail($sformatf("%s: STALE rose by %0d, the %s revision counts %0d", hc.label, stale_after - stale_before,
+                     revision_name(), hc.stale));
+    if (hc.second >= 0) begin
+      $display("ordering: %s: second conn %0d rtx %0d (%s revision expects %0d)", hc.label, hc.second,
+               rtx_count[hc.second], revision_name(), hc.second_rtx);
+      if (rtx_count[hc.second] != hc.second_rtx)
+        fail($sformatf("%s: second conn %0d sent %0d retransmit requests, the %s revision sends %0d", hc.label,
+                       hc.second, rtx_count[hc.second], revision_name(), hc.second_rtx));
+    end
+
+    // Lateness
+    check_lateness(hc.label, hc.late, late_due, "expiry of the next bank");
+    if (hc.second >= 0 && hc.second_rtx > 0)
+      check_lateness(hc.label, hc.second, second_due, "expiry of the second connection");
+  endtask
+
   task automatic test_ordering();
     int x[4];
     int blockers[4][3];
@@ -2184,6 +2526,11 @@
     int tx_blockers[3][3];
     longint tx_taken;
     int first_conn;
+    int reset_held;
+    int reset_late;
+    int reset_probe;
+    longint reset_late_due;
+    longint reset_probe_due;
     longint follow_until;
     longint armed_at;
     longint taken_before;
@@ -2242,19 +2589,25 @@
     close_on_rtx[late] = 1'b1;
     wait_inputs_idle();
 
-    // Expected outcomes, each as base then ECO revision: retransmit
+    // Held-check cases, which come due after the TX cases
+    if (ECO2_REVISION) begin
+      plan_held_cases();
+      arm_held_cases(armed_at + 480 * tick_period);
+    end
+
+    // Expected outcomes, each as base, ECO and eco2 revision: retransmit
     // requests of the case connection, step of EXPIRIES, step of STALE.
     // The close case also counts the late connection's expiry.
     meet_check("new_data ACK and check in one slot", MEET_NEW_DATA, x[0], blockers[0], -1, -1,
-               1, 0,  1, 0,  0, 0);
+               1, 0, 0,  1, 0, 0,  0, 0, 0);
     follow_until = slots_freed_at + longint'(16 * 64 + 12) * tick_period;
     rtx_after_meeting = rtx_count[x[0]];
     meet_check("duplicate ACK then new_data ACK", MEET_DUPLICATE, x[1], blockers[1], -1, -1,
-               1, 1,  1, 1,  0, 0);
+               1, 1, 0,  1, 1, 0,  0, 0, 0);
     meet_check("ACK behind another connection's ACK", MEET_BEHIND, x[2], blockers[2], behind, -1,
-               1, 1,  1, 1,  0, 0);
+               1, 1, 0,  1, 1, 0,  0, 0, 0);
     meet_check("close ACK of a 64-page chain", MEET_CLOSE, x[3], blockers[3], -1, late,
-               1, 0,  2, 1,  0, 1);
+               1, 0, 0,  2, 1, 1,  0, 1, 1);
 
     // TX of a walking connection, once for each walk slot of bank 3. The
     // held TX stops its queue, so only the first six of eight TX events
@@ -2289,6 +2642,29 @@
     build_chain(x_reset, 4, 1024);
     wait_inputs_idle();
 
+    // A second check of bank 0 comes due after the slot is freed, with
+    // its ACK second in the queue, and is still held when the core
+    // resets. An expiry of bank 1 falls due a tick later.
+    if (ECO2_REVISION) begin
+      reset_held = 0 + 4 * 66;
+      reset_late = 1 + 4 * 67;
+      while (cycle < t_start[x_reset] + 6 * tick_period - 1)
+        @(negedge clk);
+      build_chain(reset_held, 1, 1024);
+      wait_inputs_idle();
+      while (cycle < t_start[x_reset] + 7 * tick_period - 1)
+        @(negedge clk);
+      void'(do_append(reset_late, 1024, 300, 0));
+      wait_inputs_idle();
+      reset_late_due = e_nom[reset_late];
+    end
+
+    // Held-check cases
+    if (ECO2_REVISION) begin
+      for (int j = 0; j < HELD_CASES; j++)
+        held_check(j);
+    end
+
     // Restarted timer of the first case: the ECO revision expires one
     // RTO after the ACK, the base revision has already retransmitted and
     // restarted on the doubled RTO
@@ -2308,13 +2684,19 @@
       @(negedge clk);
     stall_walks(reset_blockers);
     do_ack(x_reset, page_end_of(x_reset, 2), 1'b1, 0, 0);
-    foreach (fillers[j])
-      do_ack(fillers[j], ack_sent[fillers[j]], 1'b0, 0, 0);
+    foreach (fillers[j]) begin
+      if (ECO2_REVISION && j == 1)
+        do_ack(reset_held, ack_sent[reset_held], 1'b1, 0, 0);
+      else
+        do_ack(fillers[j], ack_sent[fillers[j]], 1'b0, 0, 0);
+    end
     while (ack_q.size() > 0)
       @(negedge clk);
     race_until[x_reset] = NEVER;
     race_abort[x_reset] = 1'b0;
     race_retry[x_reset] = 1;
+    if (ECO2_REVISION)
+      hold_race(reset_held);
     while (cycle < due + 4 * tick_period)
       @(negedge clk);
     taken_before = ack_q_taken;
@@ -2336,6 +2718,14 @@
     if (taken_after - taken_before != 1)
       fail($sformatf("reset case: %0d ACKs accepted after one slot was freed, expected 1",
                      taken_after - taken_before));
+    if (ECO2_REVISION) begin
+      $display("ordering: reset case: second conn %0d rtx %0d before the core reset (%s revision expects 0)",
+               reset_held, rtx_count[reset_held], revision_name());
+      if (rtx_count[reset_held] != 0)
+        fail($sformatf("reset case: second conn %0d sent %0d retransmit requests before the core reset",
+                       reset_held, rtx_count[reset_held]));
+      check_lateness("reset case", reset_late, reset_late_due, "expiry of the next bank");
+    end
 
     // Core reset while the check waits, with events on the pins through
     // initialization. Nothing of the old state may reach the outputs.
@@ -2347,12 +2737,31 @@
     @(negedge clk);
     if (last_tx_accept != first_ready_cycle)
       fail("TX held on the pins was not accepted on the first ready edge after initialization");
+
+    // A timer of the bank whose check was held
+    if (ECO2_REVISION) begin
+      reset_probe = 0 + 4 * 71;
+      void'(do_append(reset_probe, 1024, 700, 0));
+    end
     read_after_init(REG_EXPIRIES, value);
+    if (ECO2_REVISION) begin
+      wait_inputs_idle();
+      reset_probe_due = e_nom[reset_probe];
+    end
     if (value != 0)
       fail($sformatf("EXPIRIES reads %0d after the core reset", value));
     wait_rtx(first_conn, 1, longint'(16 * 64 + 40) * tick_period);
-    if (rtx_seen != 1)
+    if (ECO2_REVISION) begin
+      check_lateness("after the core reset", reset_probe, reset_probe_due, "expiry of the held check's bank");
+      if (rtx_seen != 2)
+        fail($sformatf("%0d retransmit requests after the core reset, expected only conn %0d's and conn %0d's",
+                       rtx_seen, first_conn, reset_probe));
+      apb_read(REG_STALE, value);
+      if (value != 0)
+        fail($sformatf("STALE reads %0d after the core reset, so a check from before it was granted", value));
+    end else if (rtx_seen != 1) begin
       fail($sformatf("%0d retransmit requests after the core reset, expected only conn %0d's", rtx_seen, first_conn));
+    end
     drain_check(1000);
     check_counters(1'b1);
   endtask
