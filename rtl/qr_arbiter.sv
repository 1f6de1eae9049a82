// ------------------------------------------------------------------
// qr_arbiter.sv  Bank arbiter for one flow-table engine
// ------------------------------------------------------------------
module qr_arbiter
  import qr_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,

  input  logic                            tx_valid,
  input  tx_event_t                       tx,
  input  logic                            tx_wait,
  output logic                            tx_pop,

  input  logic                            ack_valid,
  input  ack_event_t                      ack,
  input  logic                            ack_wait,
  output logic                            ack_pop,

  input  logic                            check_valid,
  input  check_t                          check,
  output logic                            check_ready,

  input  logic                            chain_valid,
  input  chain_result_t                   chain,
  output logic                            chain_ready,

  output logic                            request_valid,
  output engine_req_t                     request,
  input  logic                            request_ready,

  input  logic                            walk_credit,
  input  logic [WALK_SLOTS:0]             walk_valid,
  input  logic [WALK_SLOTS:0][CONN_W-1:0] walk_conn
);

  // ==================================================================
  // Selection
  // ==================================================================
  // ACK and CHECK need a free walk slot. Without one they wait, and a TX
  // event of another connection may go ahead of them. An ACK waits while a
  // TX of its connection accepted before it is still queued (ack_wait), and
  // a TX while such an ACK is (tx_wait), so that the two are served in pin
  // order.
  localparam logic [2:0] CHECK_RUN = 3'd4;

  logic       ack_turn;
  logic       check_held;
  logic       check_ok;
  logic       check_go;
  logic       ack_ok;
  logic       tx_held;
  logic       tx_ok;
  logic       event_ok;
  logic       event_ok_q;
  logic [2:0] check_streak;
  logic       check_limit;
  logic       pick_chain;
  logic       pick_check;
  logic       pick_ack;
  logic       pick_tx;

  // TX and CHECK of a connection that holds a walk slot
  always_comb begin
    tx_held    = 1'b0;
    check_held = 1'b0;
    for (int i = 0; i <= WALK_SLOTS; i++) begin
      if (walk_valid[i] && (walk_conn[i] == tx.conn))
        tx_held = 1'b1;
      if (walk_valid[i] && (walk_conn[i] == check.conn))
        check_held = 1'b1;
    end
  end

  assign check_ok = check_valid && walk_credit && !check_held;
  assign ack_ok   = ack_valid && walk_credit && !ack_wait;
  assign tx_ok    = tx_valid && !tx_held && !tx_wait;
  assign event_ok = ack_ok || tx_ok;

  // Event share
  // After CHECK_RUN check grants in a row, a TX or ACK event that could be
  // granted in the cycle before goes next, so that a backlog of checks
  // cannot stop the event inputs. check_limit and event_ok_q are
  // registers, so the mask adds no level after check_ok, and the walk-slot
  // compares of the TX and ACK at the queue heads reach the check's grant
  // and the request multiplexer through no more than the event picks. If
  // the event was grantable in the cycle before and no longer is, neither
  // it nor the check is granted in that cycle, and the check goes in the
  // next.
  assign check_limit = (check_streak == CHECK_RUN);
  assign check_go    = check_ok && !(check_limit && event_ok_q);

  assign pick_chain = chain_valid;
  assign pick_check = !pick_chain && check_go;
  assign pick_ack   = !pick_chain && !check_go && ack_ok && (ack_turn || !tx_ok);
  assign pick_tx    = !pick_chain && !check_go && tx_ok && (!ack_turn || !ack_ok);

  // ==================================================================
  // Request
  // ==================================================================
  assign request_valid = pick_chain || pick_check || pick_ack || pick_tx;

  always_comb begin
    request.kind    = REQ_TX;
    request.payload = 74'(tx);
    if (pick_chain) begin
      request.kind    = REQ_CHAIN;
      request.payload = 74'(chain);
    end else if (pick_check) begin
      request.kind    = REQ_CHECK;
      request.payload = 74'(check);
    end else if (pick_ack) begin
      request.kind    = REQ_ACK;
      request.payload = 74'(ack);
    end
  end

  // ==================================================================
  // Pops
  // ==================================================================
  assign chain_ready = pick_chain && request_ready;
  assign check_ready = pick_check && request_ready;
  assign ack_pop     = pick_ack && request_ready;
  assign tx_pop      = pick_tx && request_ready;

  // ACK and TX turn
  always_ff @(posedge clk) begin
    if (rst)
      ack_turn <= 1'b1;
    else if (ack_pop)
      ack_turn <= 1'b0;
    else if (tx_pop)
      ack_turn <= 1'b1;
  end

  // Event grantable in the cycle before, for the share's mask
  always_ff @(posedge clk) begin
    if (rst)
      event_ok_q <= 1'b0;
    else
      event_ok_q <= event_ok;
  end

  // Check grants in a row, chain results not counted
  always_ff @(posedge clk) begin
    if (rst)
      check_streak <= 3'd0;
    else if (ack_pop || tx_pop)
      check_streak <= 3'd0;
    else if (check_ready && !check_limit)
      check_streak <= check_streak + 3'd1;
  end

  // ==================================================================
  // Assertions
  // ==================================================================
  event_share : assert property (
    @(posedge clk) disable iff (rst)
    check_ready |-> !(check_limit && event_ok_q)
  );

  streak_range : assert property (
    @(posedge clk) disable iff (rst)
    check_streak <= CHECK_RUN
  );

endmodule
