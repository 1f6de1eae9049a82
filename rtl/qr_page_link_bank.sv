// ------------------------------------------------------------------
// qr_page_link_bank.sv  Page-link bank, port arbiter and write-back
// ------------------------------------------------------------------
module qr_page_link_bank
  import qr_pkg::*;
#(
  parameter int                    REQUESTERS = 17,
  parameter int                    TAG_W      = $clog2(REQUESTERS),
  parameter int                    AUX_W      = 24,
  parameter logic [REQUESTERS-1:0] FIRST      = '0
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             init_active,
  input  logic [10:0]                      init_addr,

  input  logic [REQUESTERS-1:0]            request_valid,
  input  logic [REQUESTERS-1:0][10:0]      request_address,
  input  logic [REQUESTERS-1:0]            request_write,
  input  logic [REQUESTERS-1:0][38:0]      request_data,
  input  logic [REQUESTERS-1:0][2:0]       request_kind,
  input  logic [REQUESTERS-1:0][AUX_W-1:0] request_aux,
  output logic [REQUESTERS-1:0]            grant,

  output logic                             response_valid,
  output logic [2:0]                       response_kind,
  output logic [TAG_W-1:0]                 response_tag,
  output logic [10:0]                      response_address,
  output logic [AUX_W-1:0]                 response_aux,
  output link_t                            response_link,
  input  logic                             walk_hold,

  output logic                             access,
  output logic                             busy
);

  // ------------------------------------------------------------------
  // Access kinds
  // ------------------------------------------------------------------
  localparam logic [2:0] KIND_WRITE   = 3'd0;
  localparam logic [2:0] KIND_WALK    = 3'd1;
  localparam logic [2:0] KIND_APPEND  = 3'd2;
  localparam logic [2:0] KIND_EXTEND  = 3'd3;
  localparam logic [2:0] KIND_REFETCH = 3'd4;
  localparam logic [2:0] KIND_RFD     = 3'd5;
  localparam logic [2:0] KIND_RETIRE  = 3'd6;

  // ------------------------------------------------------------------
  // Pipeline registers
  // ------------------------------------------------------------------
  logic                read_valid;
  logic [2:0]          read_kind;
  logic [TAG_W-1:0]    read_tag;
  logic [10:0]         read_address;
  logic [AUX_W-1:0]    read_aux;

  logic                writeback_valid;
  logic [10:0]         writeback_address;
  link_t               writeback_data;

  logic [38:0]         macro_read_data;

  // ------------------------------------------------------------------
  // Page locks
  // ------------------------------------------------------------------
  // Every read may end in a write-back, so a page stays locked from its
  // read until the write-back edge. No grant is given while the
  // write-back owns the port, which covers the last cycle of the lock.
  logic [REQUESTERS-1:0] eligible;

  always_comb begin
    for (int i = 0; i < REQUESTERS; i++) begin
      eligible[i] = request_valid[i]
                  && !(read_valid && (read_address == request_address[i]))
                  && !(response_valid && (response_address == request_address[i]));
    end
  end

  // ------------------------------------------------------------------
  // Round-robin arbiter
  // ------------------------------------------------------------------
  // Requesters in FIRST go ahead of the others on two cycles of three. A
  // strict precedence starved the walkers at full load, so pages came back
  // late. Both picks are formed in parallel and the class is chosen last,
  // to keep the grant shallow.
  logic [REQUESTERS-1:0] above_last;
  logic                  first_turn;
  logic [1:0]            turn_count;
  logic [REQUESTERS-1:0] first;
  logic [REQUESTERS-1:0] first_upper;
  logic [REQUESTERS-1:0] first_pick;
  logic [REQUESTERS-1:0] upper;
  logic [REQUESTERS-1:0] pick;
  logic                  port_free;

  assign first       = eligible & FIRST & {REQUESTERS{first_turn}};
  assign first_upper = first & above_last;
  assign first_pick  = (|first_upper) ? (first_upper & (~first_upper + 1'b1)) : (first & (~first + 1'b1));
  assign upper       = eligible & above_last;
  assign pick        = (|first) ? first_pick
                     : (|upper) ? (upper & (~upper + 1'b1)) : (eligible & (~eligible + 1'b1));
  assign port_free   = !init_active && !writeback_valid;
  assign grant       = port_free ? pick : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      above_last <= '0;
      first_turn <= 1'b0;
      turn_count <= '0;
    end else begin
      turn_count <= (turn_count == 2'd2) ? 2'd0 : turn_count + 2'd1;
      first_turn <= (turn_count != 2'd1);
      if (|grant)
        above_last <= ~((grant << 1) - 1'b1);
    end
  end

  // ------------------------------------------------------------------
  // Granted access
  // ------------------------------------------------------------------
  logic [TAG_W-1:0] grant_tag;
  logic [10:0]      grant_address;
  logic             grant_write;
  logic [38:0]      grant_data;
  logic [2:0]       grant_kind;
  logic [AUX_W-1:0] grant_aux;

  always_comb begin
    grant_tag     = '0;
    grant_address = '0;
    grant_write   = 1'b0;
    grant_data    = '0;
    grant_kind    = '0;
    grant_aux     = '0;
    for (int i = 0; i < REQUESTERS; i++) begin
      if (grant[i]) begin
        grant_tag     = grant_tag | TAG_W'(i);
        grant_address = grant_address | request_address[i];
        grant_write   = grant_write | request_write[i];
        grant_data    = grant_data | request_data[i];
        grant_kind    = grant_kind | request_kind[i];
        grant_aux     = grant_aux | request_aux[i];
      end
    end
  end

  // ------------------------------------------------------------------
  // Macro port
  // ------------------------------------------------------------------
  logic        port_enable;
  logic        port_write;
  logic [10:0] port_address;
  logic [38:0] port_data;

  always_comb begin
    if (init_active) begin
      port_enable  = 1'b1;
      port_write   = 1'b1;
      port_address = init_addr;
      port_data    = '0;
    end else if (writeback_valid) begin
      port_enable  = 1'b1;
      port_write   = 1'b1;
      port_address = writeback_address;
      port_data    = writeback_data;
    end else begin
      port_enable  = |grant;
      port_write   = grant_write;
      port_address = grant_address;
      port_data    = grant_data;
    end
  end

  assign access = port_enable && !init_active;

  qr_sram_2048x39 u_macro (
    .clk        (clk),
    .enable     (port_enable),
    .write      (port_write),
    .address    (port_address),
    .write_data (port_data),
    .read_data  (macro_read_data)
  );

  // ------------------------------------------------------------------
  // Read in flight and read register
  // ------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid     <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      read_valid     <= |grant && !grant_write;
      response_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (|grant) begin
      read_kind    <= grant_kind;
      read_tag     <= grant_tag;
      read_address <= grant_address;
      read_aux     <= grant_aux;
    end
    if (read_valid) begin
      response_kind    <= read_kind;
      response_tag     <= read_tag;
      response_address <= read_address;
      response_aux     <= read_aux;
      response_link    <= macro_read_data;
    end
  end

  // ------------------------------------------------------------------
  // Modify and write back
  // ------------------------------------------------------------------
  logic  modify_write;
  link_t modify_link;

  always_comb begin
    modify_link          = response_link;
    modify_link.reserved = 1'b0;
    modify_write         = 1'b0;
    unique case (response_kind)
      KIND_APPEND: begin
        modify_write     = 1'b1;
        modify_link.next = response_aux[PAGE_W-1:0];
      end
      KIND_EXTEND: begin
        modify_write        = 1'b1;
        modify_link.end_seq = response_aux[SEQ_W-1:0];
      end
      KIND_REFETCH: begin
        modify_write        = !response_link.refetch;
        modify_link.refetch = 1'b1;
      end
      KIND_RFD: begin
        modify_write        = response_link.refetch;
        modify_link.refetch = 1'b0;
        modify_link.held    = 1'b0;
      end
      KIND_WALK: begin
        modify_write     = walk_hold;
        modify_link.held = 1'b1;
      end
      KIND_RETIRE: begin
        modify_write     = response_link.refetch;
        modify_link.held = 1'b1;
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst)
      writeback_valid <= 1'b0;
    else
      writeback_valid <= response_valid && modify_write;
  end

  always_ff @(posedge clk) begin
    if (response_valid) begin
      writeback_address <= response_address;
      writeback_data    <= modify_link;
    end
  end

  assign busy = read_valid || response_valid || writeback_valid;

endmodule
