// ------------------------------------------------------------------
// qr_ingress.sv  Pin registers and per-bank event queues
// ------------------------------------------------------------------
module qr_ingress
  import qr_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              rst_n,
  input  logic              init_active,
  input  logic              enable,

  // West pins
  input  logic              tx_valid,
  output logic              tx_ready,
  input  logic [73:0]       tx_data,
  input  logic              ack_valid,
  output logic              ack_ready,
  input  logic [44:0]       ack_data,
  input  logic              rfd_valid,
  output logic              rfd_ready,
  input  logic [11:0]       rfd_page,

  // Bank queue heads, to the arbiters
  output logic [3:0]        tx_queue_valid,
  output tx_event_t [3:0]   tx_queue_head,
  output logic [3:0]        tx_queue_wait,
  input  logic [3:0]        tx_queue_pop,
  output logic [3:0]        ack_queue_valid,
  output ack_event_t [3:0]  ack_queue_head,
  output logic [3:0]        ack_queue_wait,
  input  logic [3:0]        ack_queue_pop,

  // Refetch-done, to the page-chain unit
  output logic              rfd_out_valid,
  output logic [PAGE_W-1:0] rfd_out_page,
  input  logic              rfd_out_ready,

  // Engine gate sources and event count
  output logic [3:0]        event_arriving,
  output logic [1:0]        event_pulse
);

  localparam int QUEUE_DEPTH = 4;

  logic              accept_allowed;

  logic              tx_ready_flop;
  logic              tx_push;
  logic              tx_pop;
  logic              tx_head_valid;
  tx_event_t         tx_head;
  logic              tx_skid_valid;
  tx_event_t         tx_skid;
  logic              tx_skid_next;
  logic [1:0]        tx_bank;

  logic              ack_ready_flop;
  logic              ack_push;
  logic              ack_pop;
  logic              ack_head_valid;
  ack_event_t        ack_head;
  logic              ack_skid_valid;
  ack_event_t        ack_skid;
  logic              ack_skid_next;
  logic [1:0]        ack_bank;
  logic [1:0]        ack_skid_bank;
  logic              ack_fresh;
  logic [2:0]        head_ahead_q;
  logic [2:0]        skid_ahead_q;

  logic              rfd_ready_flop;
  logic              rfd_push;
  logic              rfd_pop;
  logic              rfd_head_valid;
  logic [PAGE_W-1:0] rfd_head;
  logic              rfd_skid_valid;
  logic [PAGE_W-1:0] rfd_skid;
  logic              rfd_skid_next;

  tx_event_t         tx_queue [4][QUEUE_DEPTH];
  logic [1:0]        tx_write_pointer [4];
  logic [1:0]        tx_read_pointer [4];
  logic [2:0]        tx_count [4];
  ack_event_t        ack_queue [4][QUEUE_DEPTH];
  logic [1:0]        ack_write_pointer [4];
  logic [1:0]        ack_read_pointer [4];
  logic [2:0]        ack_count [4];
  logic [2:0]        queue_ahead [4][QUEUE_DEPTH];

  assign accept_allowed = !rst && !init_active && enable;

  // ----------------------------------------------------------------
  // Ready flops
  // ----------------------------------------------------------------

  // These three flops clear on the raw pin so that no transfer is taken on
  // the edge where reset arrives. They are kept out of the scan chains.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_ready_flop  <= 1'b0;
      ack_ready_flop <= 1'b0;
      rfd_ready_flop <= 1'b0;
    end else begin
      tx_ready_flop  <= accept_allowed && !tx_skid_next;
      ack_ready_flop <= accept_allowed && !ack_skid_next;
      rfd_ready_flop <= accept_allowed && !rfd_skid_next;
    end
  end

  assign tx_ready  = tx_ready_flop;
  assign ack_ready = ack_ready_flop;
  assign rfd_ready = rfd_ready_flop;

  // ----------------------------------------------------------------
  // TX pin register and skid entry
  // ----------------------------------------------------------------

  assign tx_push      = tx_valid && tx_ready_flop;
  assign tx_bank      = tx_head.conn[1:0];
  assign tx_pop       = tx_head_valid && (tx_count[tx_bank] != 3'(QUEUE_DEPTH));
  assign tx_skid_next = tx_head_valid && !tx_pop && (tx_skid_valid || tx_push);

  always_ff @(posedge clk) begin
    if (rst) begin
      tx_head_valid <= 1'b0;
      tx_skid_valid <= 1'b0;
    end else if (!tx_head_valid || tx_pop) begin
      tx_head_valid <= tx_skid_valid || tx_push;
      tx_skid_valid <= 1'b0;
    end else if (tx_push) begin
      tx_skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!tx_head_valid || tx_pop) begin
      tx_head <= tx_skid_valid ? tx_skid : tx_event_t'(tx_data);
    end
    if (tx_push) begin
      tx_skid <= tx_event_t'(tx_data);
    end
  end

  // ----------------------------------------------------------------
  // ACK pin register and skid entry
  // ----------------------------------------------------------------

  assign ack_push      = ack_valid && ack_ready_flop;
  assign ack_bank      = ack_head.conn[1:0];
  assign ack_pop       = ack_head_valid && (ack_count[ack_bank] != 3'(QUEUE_DEPTH));
  assign ack_skid_next = ack_head_valid && !ack_pop && (ack_skid_valid || ack_push);

  always_ff @(posedge clk) begin
    if (rst) begin
      ack_head_valid <= 1'b0;
      ack_skid_valid <= 1'b0;
    end else if (!ack_head_valid || ack_pop) begin
      ack_head_valid <= ack_skid_valid || ack_push;
      ack_skid_valid <= 1'b0;
    end else if (ack_push) begin
      ack_skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!ack_head_valid || ack_pop) begin
      ack_head <= ack_skid_valid ? ack_skid : ack_event_t'(ack_data);
    end
    if (ack_push) begin
      ack_skid <= ack_event_t'(ack_data);
    end
  end

  // ----------------------------------------------------------------
  // Refetch-done pin register and skid entry
  // ----------------------------------------------------------------

  assign rfd_push      = rfd_valid && rfd_ready_flop;
  assign rfd_pop       = rfd_head_valid && rfd_out_ready;
  assign rfd_skid_next = rfd_head_valid && !rfd_pop && (rfd_skid_valid || rfd_push);

  always_ff @(posedge clk) begin
    if (rst) begin
      rfd_head_valid <= 1'b0;
      rfd_skid_valid <= 1'b0;
    end else if (!rfd_head_valid || rfd_pop) begin
      rfd_head_valid <= rfd_skid_valid || rfd_push;
      rfd_skid_valid <= 1'b0;
    end else if (rfd_push) begin
      rfd_skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rfd_head_valid || rfd_pop) begin
      rfd_head <= rfd_skid_valid ? rfd_skid : rfd_page;
    end
    if (rfd_push) begin
      rfd_skid <= rfd_page;
    end
  end

  assign rfd_out_valid = rfd_head_valid;
  assign rfd_out_page  = rfd_head;

  // ----------------------------------------------------------------
  // Bank queues
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (rst) begin
        tx_write_pointer[bank]  <= '0;
        tx_read_pointer[bank]   <= '0;
        tx_count[bank]          <= '0;
        ack_write_pointer[bank] <= '0;
        ack_read_pointer[bank]  <= '0;
        ack_count[bank]         <= '0;
      end else begin
        if (tx_pop && tx_bank == 2'(bank)) begin
          tx_write_pointer[bank] <= tx_write_pointer[bank] + 2'd1;
        end
        if (tx_queue_pop[bank]) begin
          tx_read_pointer[bank] <= tx_read_pointer[bank] + 2'd1;
        end
        tx_count[bank] <= tx_count[bank] + 3'(tx_pop && tx_bank == 2'(bank)) - 3'(tx_queue_pop[bank]);

        if (ack_pop && ack_bank == 2'(bank)) begin
          ack_write_pointer[bank] <= ack_write_pointer[bank] + 2'd1;
        end
        if (ack_queue_pop[bank]) begin
          ack_read_pointer[bank] <= ack_read_pointer[bank] + 2'd1;
        end
        ack_count[bank] <= ack_count[bank] + 3'(ack_pop && ack_bank == 2'(bank)) - 3'(ack_queue_pop[bank]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (tx_pop && tx_bank == 2'(bank)) begin
        tx_queue[bank][tx_write_pointer[bank]] <= tx_head;
      end
      if (ack_pop && ack_bank == 2'(bank)) begin
        ack_queue[bank][ack_write_pointer[bank]] <= ack_head;
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      tx_queue_valid[bank]  = (tx_count[bank] != 3'd0);
      tx_queue_head[bank]   = tx_queue[bank][tx_read_pointer[bank]];
      ack_queue_valid[bank] = (ack_count[bank] != 3'd0);
      ack_queue_head[bank]  = ack_queue[bank][ack_read_pointer[bank]];
      ack_queue_wait[bank]  = (queue_ahead[bank][ack_read_pointer[bank]] != 3'd0);
    end
  end

  // ----------------------------------------------------------------
  // TX events ahead of each ACK
  // ----------------------------------------------------------------
  // Every ACK slot holds the number of TX grants of its bank still due
  // before the youngest TX of its connection accepted up to the ACK's own
  // edge. The TX events of a bank leave in acceptance order, so this is
  // that TX's position in the bank's queue, then the TX pin register, then
  // the TX skid entry. The arbiter grants the ACK only at zero.
  //
  // The position is taken from registers in the cycle after the ACK is
  // accepted, when the skid entry holds its copy whichever slot it went
  // to, so the pins see no new logic. A TX accepted on the same edge is
  // already in the TX pin register or skid entry then.
  logic [CONN_W-1:0]           fresh_conn;
  logic [2:0]                  fresh_queued;
  logic                        fresh_head_in_bank;
  logic [3:0][QUEUE_DEPTH-1:0] tx_entry_match;
  logic [2:0]                  fresh_ahead;
  logic [2:0]                  head_ahead;
  logic [2:0]                  skid_ahead;

  function automatic logic [2:0] after_grant(input logic [2:0] ahead, input logic granted);
    return (granted && ahead != 3'd0) ? ahead - 3'd1 : ahead;
  endfunction

  always_ff @(posedge clk) begin
    if (rst)
      ack_fresh <= 1'b0;
    else
      ack_fresh <= ack_push;
  end

  assign ack_skid_bank      = ack_skid.conn[1:0];
  assign fresh_conn         = ack_skid.conn;
  assign fresh_queued       = tx_count[ack_skid_bank];
  assign fresh_head_in_bank = tx_head_valid && (tx_bank == ack_skid_bank);

  // Youngest match, tested last
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        tx_entry_match[bank][entry] = (tx_queue[bank][entry].conn[CONN_W-1:2] == fresh_conn[CONN_W-1:2]);
      end
    end

    fresh_ahead = 3'd0;
    for (int position = 0; position < QUEUE_DEPTH; position++) begin
      if (tx_entry_match[ack_skid_bank][2'(tx_read_pointer[ack_skid_bank] + 2'(position))]
          && (3'(position) < fresh_queued))
        fresh_ahead = 3'(position + 1);
    end
    if (fresh_head_in_bank && (tx_head.conn == fresh_conn))
      fresh_ahead = fresh_queued + 3'd1;
    if (tx_skid_valid && (tx_skid.conn == fresh_conn))
      fresh_ahead = fresh_queued + 3'(fresh_head_in_bank) + 3'd1;
  end

  assign head_ahead = (ack_fresh && !ack_skid_valid) ? fresh_ahead : head_ahead_q;
  assign skid_ahead = (ack_fresh && ack_skid_valid) ? fresh_ahead : skid_ahead_q;

  // Counts move with their ACKs and fall on each TX grant of their bank
  always_ff @(posedge clk) begin
    if (!ack_head_valid || ack_pop)
      head_ahead_q <= after_grant(skid_ahead, tx_queue_pop[ack_skid_bank]);
    else
      head_ahead_q <= after_grant(head_ahead, tx_queue_pop[ack_bank]);
    skid_ahead_q <= after_grant(skid_ahead, tx_queue_pop[ack_skid_bank]);
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        if (ack_pop && (ack_bank == 2'(bank)) && (ack_write_pointer[bank] == 2'(entry)))
          queue_ahead[bank][entry] <= after_grant(head_ahead, tx_queue_pop[bank]);
        else
          queue_ahead[bank][entry] <= after_grant(queue_ahead[bank][entry], tx_queue_pop[bank]);
      end
    end
  end

  // ----------------------------------------------------------------
  // Earlier ACKs of the TX at each queue head
  // ----------------------------------------------------------------
  // The TX at a queue head is the oldest TX of its bank, so every TX that
  // an earlier ACK of its connection counted has been granted, and that
  // ACK's count is zero. An ACK accepted on the TX's edge or later counts
  // at least this TX until it is granted. The head TX therefore waits
  // while an ACK of its connection with a zero count is queued. The ACK
  // accepted on the last edge is younger than any queued TX and is left
  // out, so only count registers are read.
  logic [3:0][CONN_W-1:2] head_conn;
  logic                   pin_older;
  logic                   skid_older;

  always_comb begin
    for (int bank = 0; bank < 4; bank++)
      head_conn[bank] = tx_queue[bank][tx_read_pointer[bank]].conn[CONN_W-1:2];

    pin_older  = ack_head_valid && !(ack_fresh && !ack_skid_valid) && (head_ahead_q == 3'd0)
              && (ack_head.conn[CONN_W-1:2] == head_conn[ack_bank]);
    skid_older = ack_skid_valid && !ack_fresh && (skid_ahead_q == 3'd0)
              && (ack_skid.conn[CONN_W-1:2] == head_conn[ack_skid_bank]);

    for (int bank = 0; bank < 4; bank++) begin
      tx_queue_wait[bank] = (pin_older && (ack_bank == 2'(bank))) || (skid_older && (ack_skid_bank == 2'(bank)));
      for (int position = 0; position < QUEUE_DEPTH; position++) begin
        logic [1:0] entry;
        entry = 2'(ack_read_pointer[bank] + 2'(position));
        if ((3'(position) < ack_count[bank]) && (queue_ahead[bank][entry] == 3'd0)
            && (ack_queue[bank][entry].conn[CONN_W-1:2] == head_conn[bank]))
          tx_queue_wait[bank] = 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------
  // Gate sources and event count
  // ----------------------------------------------------------------

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      event_arriving[bank] = (tx_head_valid && tx_bank == 2'(bank)) || (ack_head_valid && ack_bank == 2'(bank));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      event_pulse <= '0;
    end else begin
      event_pulse <= {ack_push, tx_push};
    end
  end

  // ----------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------

  // TX event at a position of a bank's TX order, counted from 1
  function automatic logic tx_at(input logic [1:0] bank, input logic [2:0] position,
                                 input logic [CONN_W-1:0] conn);
    logic [2:0] queued;
    logic       head_in_bank;
    queued       = tx_count[bank];
    head_in_bank = tx_head_valid && (tx_bank == bank);
    if (position == 3'd0)
      return 1'b0;
    if (position <= queued)
      return tx_queue[bank][2'(tx_read_pointer[bank] + 2'(position - 3'd1))].conn == conn;
    if (head_in_bank && (position == queued + 3'd1))
      return tx_head.conn == conn;
    if (tx_skid_valid && (tx_skid.conn[1:0] == bank) && (position == queued + 3'(head_in_bank) + 3'd1))
      return tx_skid.conn == conn;
    return 1'b0;
  endfunction

  // A non-zero count names a TX of the ACK's own connection
  logic       head_names_tx;
  logic       skid_names_tx;
  logic [3:0] queue_names_tx;

  always_comb begin
    head_names_tx = tx_at(ack_bank, head_ahead, ack_head.conn);
    skid_names_tx = tx_at(ack_skid_bank, skid_ahead, ack_skid.conn);
    for (int bank = 0; bank < 4; bank++)
      queue_names_tx[bank] = tx_at(2'(bank), queue_ahead[bank][ack_read_pointer[bank]], ack_queue_head[bank].conn);
  end

  head_ahead_exact : assert property (
    @(posedge clk) disable iff (rst)
    (ack_head_valid && (head_ahead != 3'd0)) |-> head_names_tx
  );

  skid_ahead_exact : assert property (
    @(posedge clk) disable iff (rst)
    (ack_skid_valid && (skid_ahead != 3'd0)) |-> skid_names_tx
  );

  for (genvar bank = 0; bank < 4; bank++) begin : g_order
    queue_ahead_exact : assert property (
      @(posedge clk) disable iff (rst)
      (ack_queue_valid[bank] && ack_queue_wait[bank]) |-> queue_names_tx[bank]
    );

    ack_after_tx : assert property (
      @(posedge clk) disable iff (rst)
      ack_queue_pop[bank] |-> (ack_queue_valid[bank] && !ack_queue_wait[bank])
    );

    tx_after_ack : assert property (
      @(posedge clk) disable iff (rst)
      tx_queue_pop[bank] |-> (tx_queue_valid[bank] && !tx_queue_wait[bank])
    );
  end

endmodule
