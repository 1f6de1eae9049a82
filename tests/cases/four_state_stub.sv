// ------------------------------------------------------------------
// four_state_stub.sv  Small block with the ports of quirpon_rts
// ------------------------------------------------------------------
// Defining LEAVE_PSLVERR leaves pslverr without a reset.
module quirpon_rts (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        tx_valid,
  output logic        tx_ready,
  input  logic [73:0] tx_data,
  input  logic        ack_valid,
  output logic        ack_ready,
  input  logic [44:0] ack_data,
  input  logic        rfd_valid,
  output logic        rfd_ready,
  input  logic [11:0] rfd_page,
  output logic        rtx_valid,
  input  logic        rtx_ready,
  output logic [27:0] rtx_data,
  output logic        rel_valid,
  input  logic        rel_ready,
  output logic [11:0] rel_page,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  logic [7:0] init_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_count <= '0;
      tx_ready   <= 1'b0;
      ack_ready  <= 1'b0;
      rfd_ready  <= 1'b0;
      rtx_valid  <= 1'b0;
      rel_valid  <= 1'b0;
    end else begin
      if (init_count != 8'hFF)
        init_count <= init_count + 8'd1;
      tx_ready  <= init_count == 8'hFF;
      ack_ready <= init_count == 8'hFF;
      rfd_ready <= init_count == 8'hFF;
    end
  end

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      pready <= 1'b0;
`ifndef LEAVE_PSLVERR
      pslverr <= 1'b0;
`endif
    end else begin
      pready <= psel && !pready;
`ifndef LEAVE_PSLVERR
      pslverr <= 1'b0;
`endif
    end
  end

  assign rtx_data = '0;
  assign rel_page = '0;
  assign prdata   = '0;
  assign scan_out = '0;

endmodule
