// ------------------------------------------------------------------
// qr_egress.sv  Output registers for retransmits and releases
// ------------------------------------------------------------------
module qr_egress
  import qr_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  // From the page-chain unit
  input  logic              rtx_in_valid,
  output logic              rtx_in_ready,
  input  rtx_request_t      rtx_in,
  input  logic              release_in_valid,
  output logic              release_in_ready,
  input  logic [PAGE_W-1:0] release_in_page,

  // East pins
  output logic              rtx_valid,
  input  logic              rtx_ready,
  output logic [27:0]       rtx_data,
  output logic              rel_valid,
  input  logic              rel_ready,
  output logic [11:0]       rel_page
);

  logic              rtx_skid_valid;
  rtx_request_t      rtx_skid;
  logic              rtx_push;
  logic              rtx_pop;
  logic              release_skid_valid;
  logic [PAGE_W-1:0] release_skid;
  logic              release_push;
  logic              release_pop;

  // ----------------------------------------------------------------
  // Retransmit requests
  // ----------------------------------------------------------------

  // The pin register is reloaded on the edge that sees the pin's ready, and
  // the skid entry takes the one request that may arrive meanwhile.
  assign rtx_in_ready = !rtx_skid_valid;
  assign rtx_push     = rtx_in_valid && rtx_in_ready;
  assign rtx_pop      = rtx_valid && rtx_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      rtx_valid      <= 1'b0;
      rtx_skid_valid <= 1'b0;
    end else if (!rtx_valid || rtx_pop) begin
      rtx_valid      <= rtx_skid_valid || rtx_push;
      rtx_skid_valid <= 1'b0;
    end else if (rtx_push) begin
      rtx_skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rtx_valid || rtx_pop) begin
      rtx_data <= rtx_skid_valid ? rtx_skid : rtx_in;
    end
    if (rtx_push) begin
      rtx_skid <= rtx_in;
    end
  end

  // ----------------------------------------------------------------
  // Page releases
  // ----------------------------------------------------------------

  assign release_in_ready = !release_skid_valid;
  assign release_push     = release_in_valid && release_in_ready;
  assign release_pop      = rel_valid && rel_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      rel_valid          <= 1'b0;
      release_skid_valid <= 1'b0;
    end else if (!rel_valid || release_pop) begin
      rel_valid          <= release_skid_valid || release_push;
      release_skid_valid <= 1'b0;
    end else if (release_push) begin
      release_skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rel_valid || release_pop) begin
      rel_page <= release_skid_valid ? release_skid : release_in_page;
    end
    if (release_push) begin
      release_skid <= release_in_page;
    end
  end

endmodule
