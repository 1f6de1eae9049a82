--- a/rtl/qr_arbiter.sv
+++ b/rtl/qr_arbiter.sv
@@ -16,10 +16,14 @@
   input  ack_event_t                      ack,
   input  logic                            ack_wait,
   output logic                            ack_pop,
+  input  logic [2:0]                      ack_count,
 
   input  logic                            check_valid,
   input  check_t                          check,
   output logic                            check_ready,
+  input  logic [2:0]                      check_acks,
+  output logic                            held_valid,
+  output logic [CONN_W-1:2]               held_conn,
 
   input  logic                            chain_valid,
   input  chain_result_t                   chain,
@@ -35,22 +39,35 @@
 );
 
   // ==================================================================
+  // Holding register
+  // ==================================================================
+  // Every check leaves the wheel's check register for this one as soon as
+  // it is empty, so a check that waits here does not stop the scanner.
+  check_t held;
+  logic   held_free;
+  logic   check_pop;
+
+  assign check_ready = check_valid && !held_valid;
+  assign held_conn   = held.conn[CONN_W-1:2];
+
+  always_ff @(posedge clk) begin
+    if (check_ready)
+      held <= check;
+  end
+
+  // ==================================================================
   // Selection
   // ==================================================================
   // ACK and CHECK need a free walk slot. Without one they wait, and a TX
   // event of another connection may go ahead of them. An ACK waits while a
   // TX of its connection accepted before it is still queued (ack_wait), and
   // a TX while such an ACK is (tx_wait), so that the two are served in pin
-  // order.
+  // order. A check that has waited for ACKs of its connection can no longer
+  // expire, so it needs neither.
   localparam logic [2:0] CHECK_RUN = 3'd4;
 
   logic       ack_turn;
   logic       check_held;
-  logic       check_yielded;
-  logic       same_conn;
-  logic       ack_restarts;
-  logic       yield_check;
-  logic       check_waits;
   logic       check_ok;
   logic       check_go;
   logic       ack_ok;
@@ -64,6 +81,9 @@
   logic       pick_check;
   logic       pick_ack;
   logic       pick_tx;
+  logic [2:0] count;
+  logic       count_clear;
+  logic       count_owner;
 
   // TX and CHECK of a connection that holds a walk slot
   always_comb begin
@@ -72,15 +92,14 @@
     for (int i = 0; i <= WALK_SLOTS; i++) begin
       if (walk_valid[i] && (walk_conn[i] == tx.conn))
         tx_held = 1'b1;
-      if (walk_valid[i] && (walk_conn[i] == check.conn))
+      if (walk_valid[i] && (walk_conn[i] == held.conn))
         check_held = 1'b1;
     end
   end
 
-  // A check that has yielded to a restart or close of its connection can
-  // no longer expire, so it sends no REFETCH or ABORT and need not wait
-  // for that connection's walk.
-  assign check_ok = check_valid && walk_credit && (!check_held || check_yielded);
+  // count_clear is a register and comes last, so it adds no level to the
+  // paths from the queue heads and the walk slots.
+  assign check_ok = held_valid && (held_free || (walk_credit && !check_held)) && count_clear;
   assign ack_ok   = ack_valid && walk_credit && !ack_wait;
   assign tx_ok    = tx_valid && !tx_held && !tx_wait;
   assign event_ok = ack_ok || tx_ok;
@@ -98,25 +117,16 @@
   assign check_limit = (check_streak == CHECK_RUN);
   assign check_go    = check_ok && !(check_limit && event_ok_q);
 
-  // ACK ahead of a check of its connection
-  // Only an ACK that restarts or closes the timer takes the check's place,
-  // and only once for each check, so a stream of ACKs cannot hold back an
-  // expiry. The bank bits of the two connections are equal by construction.
-  // While that ACK waits for an earlier TX of its connection, the check
-  // waits with it and TX events go on, so the order is TX, ACK, check.
-  assign same_conn    = ack_valid && (ack.conn[CONN_W-1:2] == check.conn[CONN_W-1:2]);
-  assign ack_restarts = ack.new_data || ack.close;
-  assign yield_check  = same_conn && ack_restarts && !check_yielded;
-  assign check_waits  = yield_check && ack_wait;
-
   assign pick_chain = chain_valid;
-  assign pick_check = !pick_chain && check_go && !yield_check;
-  assign pick_ack   = !pick_chain && (check_go ? (yield_check && !ack_wait) : (ack_ok && (ack_turn || !tx_ok)));
-  assign pick_tx    = !pick_chain && (!check_go || check_waits) && tx_ok && (!ack_turn || !ack_ok);
+  assign pick_check = !pick_chain && check_go;
+  assign pick_ack   = !pick_chain && !check_go && ack_ok && (ack_turn || !tx_ok);
+  assign pick_tx    = !pick_chain && !check_go && tx_ok && (!ack_turn || !ack_ok);
 
   // ==================================================================
   // Request
   // ==================================================================
+  // A check that waited for ACKs goes out with bit 14 of the payload set,
+  // so that the engine's assertions can tell it from a check that may walk.
   assign request_valid = pick_chain || pick_check || pick_ack || pick_tx;
 
   always_comb begin
@@ -127,7 +137,7 @@
       request.payload = 74'(chain);
     end else if (pick_check) begin
       request.kind    = REQ_CHECK;
-      request.payload = 74'(check);
+      request.payload = 74'({held_free, held});
     end else if (pick_ack) begin
       request.kind    = REQ_ACK;
       request.payload = 74'(ack);
@@ -138,7 +148,7 @@
   // Pops
   // ==================================================================
   assign chain_ready = pick_chain && request_ready;
-  assign check_ready = pick_check && request_ready;
+  assign check_pop   = pick_check && request_ready;
   assign ack_pop     = pick_ack && request_ready;
   assign tx_pop      = pick_tx && request_ready;
 
@@ -152,18 +162,6 @@
       ack_turn <= 1'b1;
   end
 
-  // Held check
-  // An ACK granted in its turn while the check is masked counts as a
-  // yield only if it restarts or closes the check's connection.
-  always_ff @(posedge clk) begin
-    if (rst)
-      check_yielded <= 1'b0;
-    else if (check_ready)
-      check_yielded <= 1'b0;
-    else if (ack_pop && check_ok && yield_check)
-      check_yielded <= 1'b1;
-  end
-
   // Event grantable in the cycle before, for the share's mask
   always_ff @(posedge clk) begin
     if (rst)
@@ -178,16 +176,57 @@
       check_streak <= 3'd0;
     else if (ack_pop || tx_pop)
       check_streak <= 3'd0;
-    else if (check_ready && !check_limit)
+    else if (check_pop && !check_limit)
       check_streak <= check_streak + 3'd1;
   end
 
+  always_ff @(posedge clk) begin
+    if (rst)
+      held_valid <= 1'b0;
+    else if (check_ready)
+      held_valid <= 1'b1;
+    else if (check_pop)
+      held_valid <= 1'b0;
+  end
+
+  // ==================================================================
+  // ACK count
+  // ==================================================================
+  // The compares beside the queues read the held connection, so the count
+  // first loads on the edge after the check moves in. It loads again on
+  // every edge while it is zero, and once it is not zero it only falls, on
+  // each ACK grant. check_acks counts the queue before this edge's pop,
+  // which is taken off here.
+  logic       count_load;
+  logic       count_kept;
+  logic [2:0] count_base;
+  logic [2:0] count_next;
+
+  assign count_load = held_valid && !check_pop && (!count_owner || count_clear);
+  assign count_kept = held_valid && count_owner && !count_clear;
+  assign count_base = count_load ? check_acks : (count_kept ? count : 3'd0);
+  assign count_next = (ack_pop && (count_base != 3'd0)) ? count_base - 3'd1 : count_base;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      count       <= '0;
+      count_clear <= 1'b0;
+      count_owner <= 1'b0;
+      held_free   <= 1'b0;
+    end else begin
+      count       <= count_next;
+      count_clear <= (count_next == 3'd0) && (count_load || count_kept);
+      count_owner <= count_load || count_kept;
+      held_free   <= (count_load || count_kept) && (held_free || (count_base != 3'd0));
+    end
+  end
+
   // ==================================================================
   // Assertions
   // ==================================================================
   event_share : assert property (
     @(posedge clk) disable iff (rst)
-    check_ready |-> !(check_limit && event_ok_q)
+    check_pop |-> !(check_limit && event_ok_q)
   );
 
   streak_range : assert property (
@@ -195,4 +234,29 @@
     check_streak <= CHECK_RUN
   );
 
+  count_in_queue : assert property (
+    @(posedge clk) disable iff (rst)
+    count <= ack_count
+  );
+
+  count_flag : assert property (
+    @(posedge clk) disable iff (rst)
+    count_clear == ((count == 3'd0) && count_owner)
+  );
+
+  check_after_acks : assert property (
+    @(posedge clk) disable iff (rst)
+    check_pop |-> (count == 3'd0)
+  );
+
+  count_owned : assert property (
+    @(posedge clk) disable iff (rst)
+    (count != 3'd0) |-> (held_valid && count_owner)
+  );
+
+  free_after_acks : assert property (
+    @(posedge clk) disable iff (rst)
+    held_free |-> (held_valid && count_owner)
+  );
+
 endmodule
--- a/rtl/qr_engine.sv
+++ b/rtl/qr_engine.sv
@@ -53,11 +53,13 @@
   logic [CONN_W-1:0] request_conn;
   logic              grant;
   logic              request_walks;
+  logic              request_held;
 
   assign request_check = check_t'(request.payload[CHECK_BITS-1:0]);
   assign request_conn  = (request.kind == REQ_CHECK) ? request_check.conn : request.payload[CONN_W-1:0];
   assign grant         = request_valid && request_ready;
-  assign request_walks = (request.kind == REQ_ACK) || (request.kind == REQ_CHECK);
+  assign request_held  = (request.kind == REQ_CHECK) && request.payload[CHECK_BITS];
+  assign request_walks = (request.kind == REQ_ACK) || ((request.kind == REQ_CHECK) && !request_held);
 
   // ==================================================================
   // Flow-table macro
@@ -712,6 +714,13 @@
     (grant && request_walks) |-> walk_credit
   );
 
+  // A check from the arbiter's holding register follows an ACK that
+  // restarted or closed its timer, so it never expires and never walks.
+  held_not_due : assert property (
+    @(posedge clk) disable iff (rst)
+    (c_valid && (c_kind == REQ_CHECK) && c_payload[CHECK_BITS]) |-> (!event_expiry && !walk_used)
+  );
+
   slot_taken : assert property (
     @(posedge clk) disable iff (rst)
     slot_walk |-> (c_slot_held || !slot_valid[c_slot])
--- a/rtl/qr_ingress.sv
+++ b/rtl/qr_ingress.sv
@@ -30,6 +30,11 @@
   output ack_event_t [3:0]  ack_queue_head,
   output logic [3:0]        ack_queue_wait,
   input  logic [3:0]        ack_queue_pop,
+  output logic [3:0][2:0]   ack_queue_count,
+
+  // ACKs ahead of each bank's expiry check
+  input  logic [3:0][CONN_W-1:2] held_conn,
+  output logic [3:0][2:0]   check_acks,
 
   // Refetch-done, to the page-chain unit
   output logic              rfd_out_valid,
@@ -373,6 +378,41 @@
     end
   end
 
+  // ----------------------------------------------------------------
+  // ACKs ahead of the expiry checks
+  // ----------------------------------------------------------------
+  // Position from the head of the last ACK that restarts or closes the
+  // held check's connection, counted before this edge's pop, which the
+  // arbiter takes off. An ACK that enters the queue on this edge is the
+  // last one, so its own compare selects the result at the end and the pin
+  // register stays off the path through the queue compares.
+  logic [3:0][QUEUE_DEPTH-1:0] entry_match;
+  logic                        head_match;
+  logic [3:0][2:0]             queue_acks;
+
+  always_comb begin
+    head_match = (ack_head.new_data || ack_head.close) && (ack_head.conn[CONN_W-1:2] == held_conn[ack_bank]);
+
+    for (int bank = 0; bank < 4; bank++) begin
+      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
+        entry_match[bank][entry] = (ack_queue[bank][entry].new_data || ack_queue[bank][entry].close)
+                                && (ack_queue[bank][entry].conn[CONN_W-1:2] == held_conn[bank]);
+      end
+
+      queue_acks[bank] = 3'd0;
+      for (int position = 0; position < QUEUE_DEPTH; position++) begin
+        if (entry_match[bank][2'(ack_read_pointer[bank] + 2'(position))] && (3'(position) < ack_count[bank]))
+          queue_acks[bank] = 3'(position + 1);
+      end
+
+      check_acks[bank] = queue_acks[bank];
+      if (ack_pop && (ack_bank == 2'(bank)) && head_match)
+        check_acks[bank] = ack_count[bank] + 3'd1;
+
+      ack_queue_count[bank] = ack_count[bank];
+    end
+  end
+
   // ----------------------------------------------------------------
   // Gate sources and event count
   // ----------------------------------------------------------------
--- a/rtl/quirpon_rts.sv
+++ b/rtl/quirpon_rts.sv
@@ -230,6 +230,9 @@
   ack_event_t [3:0]  ack_queue_head;
   logic [3:0]        ack_queue_wait;
   logic [3:0]        ack_queue_pop;
+  logic [3:0][2:0]   ack_queue_count;
+  logic [3:0][2:0]   check_acks;
+  logic [3:0][CONN_W-1:2] held_conn;
   logic              rfd_out_valid;
   logic [PAGE_W-1:0] rfd_out_page;
   logic              rfd_out_ready;
@@ -259,6 +262,9 @@
     .ack_queue_head  (ack_queue_head),
     .ack_queue_wait  (ack_queue_wait),
     .ack_queue_pop   (ack_queue_pop),
+    .ack_queue_count (ack_queue_count),
+    .held_conn       (held_conn),
+    .check_acks      (check_acks),
     .rfd_out_valid   (rfd_out_valid),
     .rfd_out_page    (rfd_out_page),
     .rfd_out_ready   (rfd_out_ready),
@@ -314,6 +320,7 @@
     logic arbiter_check_valid;
     logic arbiter_chain_valid;
     logic arbiter_request_ready;
+    logic arbiter_held_valid;
 
     assign arbiter_check_valid   = wheel_check_valid[bank] && gate_open[GATE_WHEEL];
     assign arbiter_chain_valid   = chain_valid[bank] && gate_open[GATE_PAGE_CHAIN];
@@ -330,9 +337,13 @@
       .ack           (ack_queue_head[bank]),
       .ack_wait      (ack_queue_wait[bank]),
       .ack_pop       (ack_queue_pop[bank]),
+      .ack_count     (ack_queue_count[bank]),
       .check_valid   (arbiter_check_valid),
       .check         (wheel_check[bank]),
       .check_ready   (wheel_check_ready[bank]),
+      .check_acks    (check_acks[bank]),
+      .held_valid    (arbiter_held_valid),
+      .held_conn     (held_conn[bank]),
       .chain_valid   (arbiter_chain_valid),
       .chain         (chain[bank]),
       .chain_ready   (chain_ready[bank]),
@@ -380,9 +391,11 @@
     assign page_request_valid[bank]  = engine_page_valid[bank] && gate_open[bank];
     assign engine_page_ready[bank]   = page_request_ready[bank] && gate_open[GATE_PAGE_CHAIN];
 
-    // Engine gate: queues, the pin registers behind them, checks and chain results
+    // Engine gate: queues, the pin registers behind them, checks, the held check
+    // and chain results
     assign unit_request[bank] = event_arriving[bank] || tx_queue_valid[bank] || ack_queue_valid[bank]
-                             || wheel_check_valid[bank] || wheel_check_pending[bank] || chain_valid[bank];
+                             || wheel_check_valid[bank] || wheel_check_pending[bank] || arbiter_held_valid
+                             || chain_valid[bank];
     assign unit_busy[bank]    = engine_busy[bank];
   end
 
