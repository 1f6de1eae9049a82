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
  input  logic [3:0]        tx_queue_pop,
  output logic [3:0]        ack_queue_valid,
  output ack_event_t [3:0]  ack_queue_head,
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

endmodule
