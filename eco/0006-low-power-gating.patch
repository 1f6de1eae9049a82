--- a/rtl/qr_counters.sv
+++ b/rtl/qr_counters.sv
@@ -4,6 +4,8 @@
 module qr_counters (
   input  logic        clk,
   input  logic        rst,
+  input  logic        init_active,
+  input  logic        scan_mode,
 
   // One bit per source that may pulse in the same cycle
   input  logic [1:0]  event_pulse,
@@ -58,15 +60,32 @@
     increment[5] = 3'(release_pulse_q);
   end
 
-  // Counters wrap at 2^32
-  always_ff @(posedge clk) begin
-    for (int i = 0; i < COUNTERS; i++) begin
+  // Counters wrap at 2^32. Each counter's fine gate opens in the cycles
+  // in which it moves, and in reset, initialization and scan mode.
+  logic [COUNTERS-1:0] count_gate_enable;
+  logic [COUNTERS-1:0] count_clk;
+
+  for (genvar counter = 0; counter < COUNTERS; counter++) begin : g_count
+    assign count_gate_enable[counter] = (increment[counter] != 3'd0) || rst || init_active;
+
+    qr_clock_gate u_gate (
+      .clk         (clk),
+      .enable      (count_gate_enable[counter]),
+      .test_enable (scan_mode),
+      .gated_clk   (count_clk[counter])
+    );
+
+    logic [31:0] value;
+
+    always_ff @(posedge count_clk[counter]) begin
       if (rst) begin
-        count[i] <= '0;
+        value <= '0;
       end else begin
-        count[i] <= count[i] + 32'(increment[i]);
+        value <= value + 32'(increment[counter]);
       end
     end
+
+    assign count[counter] = value;
   end
 
   // Read mux
--- a/rtl/qr_engine.sv
+++ b/rtl/qr_engine.sv
@@ -9,11 +9,13 @@
   input  logic                            clk,
   input  logic                            rst,
   input  logic                            init_active,
+  input  logic                            scan_mode,
   input  logic [10:0]                     init_addr,
   input  logic [TICK_W-1:0]               now,
   input  logic [RETRY_W-1:0]              retry_limit,
 
   input  logic                            request_valid,
+  input  logic                            request_pending,
   input  engine_req_t                     request,
   output logic                            request_ready,
 
@@ -111,7 +113,23 @@
       d_valid <= grant;
   end
 
-  always_ff @(posedge clk) begin
+  // The request registers load on the grant, which comes late from the
+  // arbiter. Their fine gate opens on its early terms, an empty stage and
+  // a pending source, whose valids the arbiter takes from registers. It is
+  // open in reset, initialization and scan mode.
+  logic d_gate_enable;
+  logic d_clk;
+
+  assign d_gate_enable = (!d_valid && request_pending) || rst || init_active;
+
+  qr_clock_gate u_request_gate (
+    .clk         (clk),
+    .enable      (d_gate_enable),
+    .test_enable (scan_mode),
+    .gated_clk   (d_clk)
+  );
+
+  always_ff @(posedge d_clk) begin
     if (grant) begin
       d_kind    <= request.kind;
       d_payload <= request.payload;
--- a/rtl/qr_ingress.sv
+++ b/rtl/qr_ingress.sv
@@ -133,8 +133,10 @@
     end
   end
 
+  // The head loads only with an event, from the skid entry or the pins.
+  // Its content is not used while it is empty.
   always_ff @(posedge clk) begin
-    if (!tx_head_valid || tx_pop) begin
+    if ((!tx_head_valid || tx_pop) && (tx_skid_valid || tx_push)) begin
       tx_head <= tx_skid_valid ? tx_skid : tx_event_t'(tx_data);
     end
     if (tx_push) begin
@@ -163,8 +165,10 @@
     end
   end
 
+  // The head loads only with an event, from the skid entry or the pins.
+  // Its content is not used while it is empty.
   always_ff @(posedge clk) begin
-    if (!ack_head_valid || ack_pop) begin
+    if ((!ack_head_valid || ack_pop) && (ack_skid_valid || ack_push)) begin
       ack_head <= ack_skid_valid ? ack_skid : ack_event_t'(ack_data);
     end
     if (ack_push) begin
@@ -192,8 +196,10 @@
     end
   end
 
+  // The head loads only with an event, from the skid entry or the pins.
+  // Its content is not used while it is empty.
   always_ff @(posedge clk) begin
-    if (!rfd_head_valid || rfd_pop) begin
+    if ((!rfd_head_valid || rfd_pop) && (rfd_skid_valid || rfd_push)) begin
       rfd_head <= rfd_skid_valid ? rfd_skid : rfd_page;
     end
     if (rfd_push) begin
--- a/rtl/qr_page_chain.sv
+++ b/rtl/qr_page_chain.sv
@@ -7,6 +7,7 @@
   input  logic                       clk,
   input  logic                       rst,
   input  logic                       init_active,
+  input  logic                       scan_mode,
   input  logic [10:0]                init_addr,
 
   input  logic [3:0]                 pc_valid,
@@ -163,6 +164,8 @@
   ) u_walk_table (
     .clk             (clk),
     .rst             (rst),
+    .init_active     (init_active),
+    .scan_mode       (scan_mode),
     .command_valid   (command_valid),
     .command_op      (command_op),
     .command_slot    (command_slot),
--- a/rtl/qr_page_walk_table.sv
+++ b/rtl/qr_page_walk_table.sv
@@ -8,6 +8,8 @@
 ) (
   input  logic                            clk,
   input  logic                            rst,
+  input  logic                            init_active,
+  input  logic                            scan_mode,
 
   // Executor commands, one port per engine
   input  logic [3:0]                      command_valid,
@@ -416,10 +418,32 @@
       if (result_set[i])
         result[i] <= result_next[i];
     end
-    for (int e = 0; e < 4; e++) begin
-      if (chain_load[e] && chain_pending[e])
-        chain[e] <= chain_pick[e];
+  end
+
+  // An engine's chain output loads when the engine takes it, which comes
+  // late from its arbiter. Its fine gate opens on the early term, a
+  // pending result, and is open in reset, initialization and scan mode.
+  logic [3:0] chain_gate_enable;
+  logic [3:0] chain_clk;
+
+  for (genvar engine = 0; engine < 4; engine++) begin : g_chain_gate
+    assign chain_gate_enable[engine] = chain_pending[engine] || rst || init_active;
+
+    qr_clock_gate u_gate (
+      .clk         (clk),
+      .enable      (chain_gate_enable[engine]),
+      .test_enable (scan_mode),
+      .gated_clk   (chain_clk[engine])
+    );
+
+    chain_result_t held;
+
+    always_ff @(posedge chain_clk[engine]) begin
+      if (chain_load[engine] && chain_pending[engine])
+        held <= chain_pick[engine];
     end
+
+    assign chain[engine] = held;
   end
 
   // ------------------------------------------------------------------
--- a/rtl/quirpon_rts.sv
+++ b/rtl/quirpon_rts.sv
@@ -348,10 +348,13 @@
       .clk           (gated_clk[bank]),
       .rst           (rst),
       .init_active   (init_active),
+      .scan_mode     (scan_mode),
       .init_addr     (init_addr),
       .now           (now),
       .retry_limit   (retry_limit),
       .request_valid (engine_request_valid[bank]),
+      .request_pending (tx_queue_valid[bank] || ack_queue_valid[bank] || arbiter_check_valid
+                        || arbiter_chain_valid),
       .request       (engine_request[bank]),
       .request_ready (engine_request_ready[bank]),
       .walk_credit   (engine_walk_credit[bank]),
@@ -475,6 +478,7 @@
     .clk           (gated_clk[GATE_PAGE_CHAIN]),
     .rst           (rst),
     .init_active   (init_active),
+    .scan_mode     (scan_mode),
     .init_addr     (init_addr),
     .pc_valid      (page_request_valid),
     .pc            (page_request),
@@ -532,6 +536,8 @@
   qr_counters u_counters (
     .clk           (clk),
     .rst           (rst),
+    .init_active   (init_active),
+    .scan_mode     (scan_mode),
     .event_pulse   (event_pulse),
     .expiry_pulse  (engine_count_expiry & gate_open[3:0]),
     .stale_pulse   (engine_count_stale & gate_open[3:0]),
