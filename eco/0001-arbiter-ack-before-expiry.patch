# ------------------------------------------------------------------
# 0001-arbiter-ack-before-expiry.patch  ACK ahead of its connection's expiry check
# ------------------------------------------------------------------
--- a/rtl/qr_arbiter.sv
+++ b/rtl/qr_arbiter.sv
@@ -39,6 +39,9 @@
   // event may go ahead of them.
   logic ack_turn;
   logic check_held;
+  logic check_yielded;
+  logic same_conn;
+  logic ack_first;
   logic check_ok;
   logic ack_ok;
   logic tx_held;
@@ -64,9 +67,15 @@
   assign ack_ok   = ack_valid && walk_credit;
   assign tx_ok    = tx_valid && !tx_held;
 
+  // ACK ahead of a check of its connection
+  // The check yields once. It then goes ahead of every ACK again, so a
+  // stream of ACKs to one connection cannot hold back its expiry.
+  assign same_conn = ack_valid && (ack.conn == check.conn);
+  assign ack_first = check_ok && same_conn && !check_yielded;
+
   assign pick_chain = chain_valid;
-  assign pick_check = !pick_chain && check_ok;
-  assign pick_ack   = !pick_chain && !check_ok && ack_ok && (ack_turn || !tx_ok);
+  assign pick_check = !pick_chain && check_ok && !ack_first;
+  assign pick_ack   = !pick_chain && ((!check_ok && ack_ok && (ack_turn || !tx_ok)) || ack_first);
   assign pick_tx    = !pick_chain && !check_ok && tx_ok && (!ack_turn || !ack_ok);
 
   // ==================================================================
@@ -107,4 +116,14 @@
       ack_turn <= 1'b1;
   end
 
+  // Held check
+  always_ff @(posedge clk) begin
+    if (rst)
+      check_yielded <= 1'b0;
+    else if (check_ready)
+      check_yielded <= 1'b0;
+    else if (ack_pop && ack_first)
+      check_yielded <= 1'b1;
+  end
+
 endmodule
