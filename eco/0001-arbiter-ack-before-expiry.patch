--- a/rtl/qr_arbiter.sv
+++ b/rtl/qr_arbiter.sv
@@ -46,6 +46,11 @@
 
   logic       ack_turn;
   logic       check_held;
+  logic       check_yielded;
+  logic       same_conn;
+  logic       ack_restarts;
+  logic       yield_check;
+  logic       check_waits;
   logic       check_ok;
   logic       check_go;
   logic       ack_ok;
@@ -72,7 +77,10 @@
     end
   end
 
-  assign check_ok = check_valid && walk_credit && !check_held;
+  // A check that has yielded to a restart or close of its connection can
+  // no longer expire, so it sends no REFETCH or ABORT and need not wait
+  // for that connection's walk.
+  assign check_ok = check_valid && walk_credit && (!check_held || check_yielded);
   assign ack_ok   = ack_valid && walk_credit && !ack_wait;
   assign tx_ok    = tx_valid && !tx_held && !tx_wait;
   assign event_ok = ack_ok || tx_ok;
@@ -90,10 +98,21 @@
   assign check_limit = (check_streak == CHECK_RUN);
   assign check_go    = check_ok && !(check_limit && event_ok_q);
 
+  // ACK ahead of a check of its connection
+  // Only an ACK that restarts or closes the timer takes the check's place,
+  // and only once for each check, so a stream of ACKs cannot hold back an
+  // expiry. The bank bits of the two connections are equal by construction.
+  // While that ACK waits for an earlier TX of its connection, the check
+  // waits with it and TX events go on, so the order is TX, ACK, check.
+  assign same_conn    = ack_valid && (ack.conn[CONN_W-1:2] == check.conn[CONN_W-1:2]);
+  assign ack_restarts = ack.new_data || ack.close;
+  assign yield_check  = same_conn && ack_restarts && !check_yielded;
+  assign check_waits  = yield_check && ack_wait;
+
   assign pick_chain = chain_valid;
-  assign pick_check = !pick_chain && check_go;
-  assign pick_ack   = !pick_chain && !check_go && ack_ok && (ack_turn || !tx_ok);
-  assign pick_tx    = !pick_chain && !check_go && tx_ok && (!ack_turn || !ack_ok);
+  assign pick_check = !pick_chain && check_go && !yield_check;
+  assign pick_ack   = !pick_chain && (check_go ? (yield_check && !ack_wait) : (ack_ok && (ack_turn || !tx_ok)));
+  assign pick_tx    = !pick_chain && (!check_go || check_waits) && tx_ok && (!ack_turn || !ack_ok);
 
   // ==================================================================
   // Request
@@ -133,6 +152,18 @@
       ack_turn <= 1'b1;
   end
 
+  // Held check
+  // An ACK granted in its turn while the check is masked counts as a
+  // yield only if it restarts or closes the check's connection.
+  always_ff @(posedge clk) begin
+    if (rst)
+      check_yielded <= 1'b0;
+    else if (check_ready)
+      check_yielded <= 1'b0;
+    else if (ack_pop && check_ok && yield_check)
+      check_yielded <= 1'b1;
+  end
+
   // Event grantable in the cycle before, for the share's mask
   always_ff @(posedge clk) begin
     if (rst)
