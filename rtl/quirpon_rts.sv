// ------------------------------------------------------------------
// quirpon_rts.sv  Retransmission timer block top level
// ------------------------------------------------------------------
module quirpon_rts
  import qr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  // TX arm events
  input  logic        tx_valid,
  output logic        tx_ready,
  input  logic [73:0] tx_data,

  // ACK events
  input  logic        ack_valid,
  output logic        ack_ready,
  input  logic [44:0] ack_data,

  // Refetch-done returns
  input  logic        rfd_valid,
  output logic        rfd_ready,
  input  logic [11:0] rfd_page,

  // Retransmit requests
  output logic        rtx_valid,
  input  logic        rtx_ready,
  output logic [27:0] rtx_data,

  // Page releases
  output logic        rel_valid,
  input  logic        rel_ready,
  output logic [11:0] rel_page,

  // APB3
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // Test
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // Gate numbers
  localparam int GATE_PAGE_CHAIN = 4;
  localparam int GATE_WHEEL      = 5;

  // Chains are stitched after placement
  assign scan_out = '0;

  // ----------------------------------------------------------------
  // Resets and initialization
  // ----------------------------------------------------------------

  logic        rst;
  logic        prst;
  logic        init_active;
  logic [10:0] init_addr;
  logic        init_done;
  logic        config_applied;

  qr_reset_sync u_core_reset_sync (
    .clk       (clk),
    .reset_n   (rst_n),
    .scan_mode (scan_mode),
    .rst       (rst)
  );

  qr_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .reset_n   (presetn),
    .scan_mode (scan_mode),
    .rst       (prst)
  );

  qr_init u_init (
    .clk            (clk),
    .rst            (rst),
    .config_arrived (config_applied),
    .init_active    (init_active),
    .init_addr      (init_addr),
    .init_done      (init_done)
  );

  // ----------------------------------------------------------------
  // Registers and crossings
  // ----------------------------------------------------------------

  logic        config_valid;
  logic        config_ready;
  logic [20:0] config_source_data;
  logic [20:0] config_word;
  logic        counter_valid;
  logic        counter_ready;
  logic [2:0]  counter_index;
  logic        counter_done;
  logic [31:0] counter_value;
  logic [2:0]  counter_read_index;
  logic [31:0] counter_read_value;

  logic              ctrl_enable;
  logic [15:0]       tick_period;
  logic [RETRY_W-1:0] retry_limit;

  qr_apb_regs u_apb_regs (
    .pclk          (pclk),
    .prst          (prst),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .paddr         (paddr),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .core_ready    (init_done),
    .config_valid  (config_valid),
    .config_ready  (config_ready),
    .config_data   (config_source_data),
    .counter_valid (counter_valid),
    .counter_ready (counter_ready),
    .counter_index (counter_index),
    .counter_done  (counter_done),
    .counter_value (counter_value)
  );

  // Initialization ends only after the first transfer has arrived
  qr_cdc_handshake #(
    .REQUEST_WIDTH  (21),
    .RESPONSE_WIDTH (1),
    .REQUEST_RESET  ({4'h7, 16'h0080, 1'b1}),
    .HAS_RESPONSE   (1'b0)
  ) u_config_crossing (
    .source_clk           (pclk),
    .source_rst           (prst),
    .source_valid         (config_valid),
    .source_ready         (config_ready),
    .source_data          (config_source_data),
    .source_done          (),
    .source_response      (),
    .destination_clk      (clk),
    .destination_rst      (rst),
    .destination_enable   (1'b1),
    .destination_valid    (config_applied),
    .destination_data     (config_word),
    .destination_response (1'b0)
  );

  assign ctrl_enable = config_word[0];
  assign tick_period = config_word[16:1];
  assign retry_limit = config_word[20:17];

  // Reads are taken only after initialization, which outlasts by far an
  // old acknowledge in the pclk synchronizer after a core reset
  qr_cdc_handshake #(
    .REQUEST_WIDTH  (3),
    .RESPONSE_WIDTH (32),
    .REQUEST_RESET  (3'd0),
    .HAS_RESPONSE   (1'b1)
  ) u_counter_crossing (
    .source_clk           (pclk),
    .source_rst           (prst),
    .source_valid         (counter_valid),
    .source_ready         (counter_ready),
    .source_data          (counter_index),
    .source_done          (counter_done),
    .source_response      (counter_value),
    .destination_clk      (clk),
    .destination_rst      (rst),
    .destination_enable   (init_done),
    .destination_valid    (),
    .destination_data     (counter_read_index),
    .destination_response (counter_read_value)
  );

  // ----------------------------------------------------------------
  // Tick
  // ----------------------------------------------------------------

  logic [TICK_W-1:0] now;
  logic              tick_soon;

  qr_tick u_tick (
    .clk         (clk),
    .rst         (rst),
    .tick_period (tick_period),
    .now         (now),
    .tick_soon   (tick_soon)
  );

  // ----------------------------------------------------------------
  // Clock gates
  // ----------------------------------------------------------------

  logic [5:0] unit_request;
  logic [5:0] unit_busy;
  logic [5:0] gated_clk;
  logic [5:0] gate_open;

  qr_clock_control #(.GATES(6)) u_clock_control (
    .clk          (clk),
    .rst          (rst),
    .init_active  (init_active),
    .scan_mode    (scan_mode),
    .unit_request (unit_request),
    .unit_busy    (unit_busy),
    .gated_clk    (gated_clk),
    .gate_open    (gate_open)
  );

  // ----------------------------------------------------------------
  // Ingress
  // ----------------------------------------------------------------

  logic [3:0]        tx_queue_valid;
  tx_event_t [3:0]   tx_queue_head;
  logic [3:0]        tx_queue_wait;
  logic [3:0]        tx_queue_pop;
  logic [3:0]        ack_queue_valid;
  ack_event_t [3:0]  ack_queue_head;
  logic [3:0]        ack_queue_wait;
  logic [3:0]        ack_queue_pop;
  logic              rfd_out_valid;
  logic [PAGE_W-1:0] rfd_out_page;
  logic              rfd_out_ready;
  logic [3:0]        event_arriving;
  logic [1:0]        event_pulse;

  qr_ingress u_ingress (
    .clk             (clk),
    .rst             (rst),
    .rst_n           (rst_n),
    .init_active     (init_active),
    .enable          (ctrl_enable),
    .tx_valid        (tx_valid),
    .tx_ready        (tx_ready),
    .tx_data         (tx_data),
    .ack_valid       (ack_valid),
    .ack_ready       (ack_ready),
    .ack_data        (ack_data),
    .rfd_valid       (rfd_valid),
    .rfd_ready       (rfd_ready),
    .rfd_page        (rfd_page),
    .tx_queue_valid  (tx_queue_valid),
    .tx_queue_head   (tx_queue_head),
    .tx_queue_wait   (tx_queue_wait),
    .tx_queue_pop    (tx_queue_pop),
    .ack_queue_valid (ack_queue_valid),
    .ack_queue_head  (ack_queue_head),
    .ack_queue_wait  (ack_queue_wait),
    .ack_queue_pop   (ack_queue_pop),
    .rfd_out_valid   (rfd_out_valid),
    .rfd_out_page    (rfd_out_page),
    .rfd_out_ready   (rfd_out_ready),
    .event_arriving  (event_arriving),
    .event_pulse     (event_pulse)
  );

  // ----------------------------------------------------------------
  // Arbiters and engines
  // ----------------------------------------------------------------

  // Wheel side
  logic [3:0]    wheel_check_valid;
  check_t [3:0]  wheel_check;
  logic [3:0]    wheel_check_ready;
  logic [3:0]    wheel_check_pending;
  logic [3:0]    wheel_insert_valid;
  logic [3:0]    wheel_insert_ready;
  insert_t [3:0] engine_insert;

  // Page-chain side
  logic [3:0]    chain_valid;
  chain_result_t [3:0] chain;
  logic [3:0]    chain_ready;
  logic [3:0]    page_request_valid;
  pc_req_t [3:0] page_request;
  logic [3:0]    page_request_ready;
  logic [3:0][WALK_SLOTS-1:0] slot_free;

  // Engine side
  logic [3:0]    engine_request_valid;
  engine_req_t   engine_request [4];
  logic [3:0]    engine_request_ready;
  logic [3:0]    engine_walk_credit;
  logic [3:0][WALK_SLOTS:0]             engine_walk_valid;
  logic [3:0][WALK_SLOTS:0][CONN_W-1:0] engine_walk_conn;
  logic [3:0]    engine_insert_valid;
  logic [3:0]    engine_insert_ready;
  logic [3:0]    engine_page_valid;
  logic [3:0]    engine_page_ready;
  logic [3:0]    engine_busy;
  logic [3:0]    engine_count_expiry;
  logic [3:0]    engine_count_stale;
  logic [3:0]    engine_count_error;
  logic [3:0]    engine_stale_added;
  logic [3:0]    engine_credit_used;
  logic [3:0]    engine_stale_dropped;
  logic          wheel_crowded;
  logic          wheel_stale_high;
  logic          credit_spent;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank

    // A gated unit's readies and valids count only on edges that reach it
    logic arbiter_check_valid;
    logic arbiter_chain_valid;
    logic arbiter_request_ready;

    assign arbiter_check_valid   = wheel_check_valid[bank] && gate_open[GATE_WHEEL];
    assign arbiter_chain_valid   = chain_valid[bank] && gate_open[GATE_PAGE_CHAIN];
    assign arbiter_request_ready = engine_request_ready[bank] && gate_open[bank];

    qr_arbiter u_arbiter (
      .clk           (clk),
      .rst           (rst),
      .tx_valid      (tx_queue_valid[bank]),
      .tx            (tx_queue_head[bank]),
      .tx_wait       (tx_queue_wait[bank]),
      .tx_pop        (tx_queue_pop[bank]),
      .ack_valid     (ack_queue_valid[bank]),
      .ack           (ack_queue_head[bank]),
      .ack_wait      (ack_queue_wait[bank]),
      .ack_pop       (ack_queue_pop[bank]),
      .check_valid   (arbiter_check_valid),
      .check         (wheel_check[bank]),
      .check_ready   (wheel_check_ready[bank]),
      .chain_valid   (arbiter_chain_valid),
      .chain         (chain[bank]),
      .chain_ready   (chain_ready[bank]),
      .request_valid (engine_request_valid[bank]),
      .request       (engine_request[bank]),
      .request_ready (arbiter_request_ready),
      .walk_credit   (engine_walk_credit[bank]),
      .walk_valid    (engine_walk_valid[bank]),
      .walk_conn     (engine_walk_conn[bank])
    );

    qr_engine #(.BANK(bank)) u_engine (
      .clk           (gated_clk[bank]),
      .rst           (rst),
      .init_active   (init_active),
      .init_addr     (init_addr),
      .now           (now),
      .retry_limit   (retry_limit),
      .request_valid (engine_request_valid[bank]),
      .request       (engine_request[bank]),
      .request_ready (engine_request_ready[bank]),
      .walk_credit   (engine_walk_credit[bank]),
      .slot_free     (slot_free[bank] & {WALK_SLOTS{gate_open[GATE_PAGE_CHAIN]}}),
      .walk_valid    (engine_walk_valid[bank]),
      .walk_conn     (engine_walk_conn[bank]),
      .insert_valid  (engine_insert_valid[bank]),
      .insert        (engine_insert[bank]),
      .insert_ready  (engine_insert_ready[bank]),
      .crowded       (wheel_crowded),
      .stale_high    (wheel_stale_high),
      .credit_spent  (credit_spent),
      .pc_valid      (engine_page_valid[bank]),
      .pc            (page_request[bank]),
      .pc_ready      (engine_page_ready[bank]),
      .count_expiry  (engine_count_expiry[bank]),
      .count_stale   (engine_count_stale[bank]),
      .count_error   (engine_count_error[bank]),
      .stale_added   (engine_stale_added[bank]),
      .credit_used   (engine_credit_used[bank]),
      .stale_dropped (engine_stale_dropped[bank]),
      .busy          (engine_busy[bank])
    );

    // Transfers between two gated units need both clocks
    assign wheel_insert_valid[bank]  = engine_insert_valid[bank] && gate_open[bank];
    assign engine_insert_ready[bank] = wheel_insert_ready[bank] && gate_open[GATE_WHEEL];
    assign page_request_valid[bank]  = engine_page_valid[bank] && gate_open[bank];
    assign engine_page_ready[bank]   = page_request_ready[bank] && gate_open[GATE_PAGE_CHAIN];

    // Engine gate: queues, the pin registers behind them, checks and chain results
    assign unit_request[bank] = event_arriving[bank] || tx_queue_valid[bank] || ack_queue_valid[bank]
                             || wheel_check_valid[bank] || wheel_check_pending[bank] || chain_valid[bank];
    assign unit_busy[bank]    = engine_busy[bank];
  end

  // ----------------------------------------------------------------
  // Wheel
  // ----------------------------------------------------------------

  logic wheel_count_spill;
  logic wheel_busy;

  qr_wheel u_wheel (
    .clk           (gated_clk[GATE_WHEEL]),
    .rst           (rst),
    .init_active   (init_active),
    .init_addr     (init_addr),
    .now           (now),
    .enable        (ctrl_enable),
    .insert_valid  (wheel_insert_valid),
    .insert        (engine_insert),
    .insert_ready  (wheel_insert_ready),
    .check_valid   (wheel_check_valid),
    .check         (wheel_check),
    .check_ready   (wheel_check_ready),
    .check_pending (wheel_check_pending),
    .count_spill   (wheel_count_spill),
    .busy          (wheel_busy)
  );

  assign unit_request[GATE_WHEEL] = tick_soon || (engine_insert_valid != '0);
  assign unit_busy[GATE_WHEEL]    = wheel_busy;

  // Stale entries of the wheel
  // The count runs on the ungated clock, because a check is dropped while
  // the wheel's gate may be closed. Engine pulses count as the counters'
  // do, in a cycle where the engine's clock arrives.
  logic [3:0]         stale_added_q;
  logic [3:0]         stale_dropped_q;
  logic [STALE_W-1:0] stale_entries;
  logic [STALE_W+1:0] stale_next;

  assign stale_next = {2'b00, stale_entries}
                    + (STALE_W+2)'(stale_added_q[0]) + (STALE_W+2)'(stale_added_q[1])
                    + (STALE_W+2)'(stale_added_q[2]) + (STALE_W+2)'(stale_added_q[3])
                    - (STALE_W+2)'(stale_dropped_q[0]) - (STALE_W+2)'(stale_dropped_q[1])
                    - (STALE_W+2)'(stale_dropped_q[2]) - (STALE_W+2)'(stale_dropped_q[3]);

  // Saturates at both ends
  always_ff @(posedge clk) begin
    if (rst) begin
      stale_added_q   <= '0;
      stale_dropped_q <= '0;
      stale_entries   <= '0;
      wheel_crowded   <= 1'b0;
      wheel_stale_high <= 1'b0;
    end else begin
      stale_added_q   <= engine_stale_added & gate_open[3:0];
      stale_dropped_q <= engine_stale_dropped & gate_open[3:0];
      if (stale_next[STALE_W+1])
        stale_entries <= '0;
      else if (stale_next[STALE_W])
        stale_entries <= '1;
      else
        stale_entries <= stale_next[STALE_W-1:0];
      wheel_crowded   <= (stale_entries >= STALE_W'(STALE_LIMIT));
      wheel_stale_high <= (stale_entries >= STALE_W'(STALE_BUSY_LIMIT));
    end
  end

  // Restart credit
  // Each tick adds one credit, up to CREDIT_MAX, and each arm or restart
  // that moves a deadline earlier takes one, counted as the stale pulses
  // are. The credit is spent from the edge on which it falls to zero
  // until it is back at CREDIT_MAX. The wheel-rate budget allows one such
  // event a tick, so inside it the credit is never spent.
  localparam int CREDIT_W = $clog2(CREDIT_MAX + 1);

  logic [3:0]          credit_used_q;
  logic                now_lsb_q;
  logic [CREDIT_W-1:0] credit;
  logic [CREDIT_W:0]   credit_gained;
  logic [CREDIT_W:0]   credit_taken;

  assign credit_gained = {1'b0, credit} + (CREDIT_W+1)'(now[0] != now_lsb_q);
  assign credit_taken  = (CREDIT_W+1)'(credit_used_q[0]) + (CREDIT_W+1)'(credit_used_q[1])
                       + (CREDIT_W+1)'(credit_used_q[2]) + (CREDIT_W+1)'(credit_used_q[3]);

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_used_q <= '0;
      now_lsb_q     <= 1'b0;
      credit        <= CREDIT_W'(CREDIT_MAX);
      credit_spent  <= 1'b0;
    end else begin
      credit_used_q <= engine_credit_used & gate_open[3:0];
      now_lsb_q     <= now[0];
      if (credit_taken >= credit_gained) begin
        credit       <= '0;
        credit_spent <= 1'b1;
      end else if (credit_gained - credit_taken >= (CREDIT_W+1)'(CREDIT_MAX)) begin
        credit       <= CREDIT_W'(CREDIT_MAX);
        credit_spent <= 1'b0;
      end else begin
        credit       <= CREDIT_W'(credit_gained - credit_taken);
      end
    end
  end

  stale_count_kept : assert property (
    @(posedge clk) disable iff (rst)
    stale_next[STALE_W+1:STALE_W] == 2'b00
  );

  // ----------------------------------------------------------------
  // Page-chain unit
  // ----------------------------------------------------------------

  logic              page_rfd_ready;
  logic              page_rtx_valid;
  rtx_request_t      page_rtx;
  logic              page_rtx_ready;
  logic              page_release_valid;
  logic [PAGE_W-1:0] page_release;
  logic              page_release_ready;
  logic              page_count_error;
  logic              page_count_release;
  logic              page_busy;

  qr_page_chain u_page_chain (
    .clk           (gated_clk[GATE_PAGE_CHAIN]),
    .rst           (rst),
    .init_active   (init_active),
    .init_addr     (init_addr),
    .pc_valid      (page_request_valid),
    .pc            (page_request),
    .pc_ready      (page_request_ready),
    .slot_free     (slot_free),
    .chain_valid   (chain_valid),
    .chain         (chain),
    .chain_ready   (chain_ready),
    .rfd_valid     (rfd_out_valid),
    .rfd_page      (rfd_out_page),
    .rfd_ready     (page_rfd_ready),
    .rtx_valid     (page_rtx_valid),
    .rtx           (page_rtx),
    .rtx_ready     (page_rtx_ready),
    .release_valid (page_release_valid),
    .release_page  (page_release),
    .release_ready (page_release_ready),
    .count_error   (page_count_error),
    .count_release (page_count_release),
    .busy          (page_busy)
  );

  assign rfd_out_ready = page_rfd_ready && gate_open[GATE_PAGE_CHAIN];

  assign unit_request[GATE_PAGE_CHAIN] = rfd_out_valid || (engine_page_valid != '0);
  assign unit_busy[GATE_PAGE_CHAIN]    = page_busy;

  // ----------------------------------------------------------------
  // Egress
  // ----------------------------------------------------------------

  qr_egress u_egress (
    .clk              (clk),
    .rst              (rst),
    .rtx_in_valid     (page_rtx_valid && gate_open[GATE_PAGE_CHAIN]),
    .rtx_in_ready     (page_rtx_ready),
    .rtx_in           (page_rtx),
    .release_in_valid (page_release_valid && gate_open[GATE_PAGE_CHAIN]),
    .release_in_ready (page_release_ready),
    .release_in_page  (page_release),
    .rtx_valid        (rtx_valid),
    .rtx_ready        (rtx_ready),
    .rtx_data         (rtx_data),
    .rel_valid        (rel_valid),
    .rel_ready        (rel_ready),
    .rel_page         (rel_page)
  );

  // ----------------------------------------------------------------
  // Counters
  // ----------------------------------------------------------------

  // A pulse from a gated unit is held until its next clock, so it counts
  // only in a cycle where that clock will arrive.
  qr_counters u_counters (
    .clk           (clk),
    .rst           (rst),
    .event_pulse   (event_pulse),
    .expiry_pulse  (engine_count_expiry & gate_open[3:0]),
    .stale_pulse   (engine_count_stale & gate_open[3:0]),
    .spill_pulse   (wheel_count_spill && gate_open[GATE_WHEEL]),
    .error_pulse   ({page_count_error && gate_open[GATE_PAGE_CHAIN], engine_count_error & gate_open[3:0]}),
    .release_pulse (page_count_release && gate_open[GATE_PAGE_CHAIN]),
    .read_index    (counter_read_index),
    .read_value    (counter_read_value)
  );

endmodule
