// ------------------------------------------------------------------
// qr_reset_sync.sv  Reset synchronizer with scan bypass
// ------------------------------------------------------------------
module qr_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,
  output logic rst
);

  logic reset_stage1;
  logic reset_stage2;

  // Asynchronous assertion, synchronous release
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      reset_stage1 <= 1'b0;
      reset_stage2 <= 1'b0;
    end else begin
      reset_stage1 <= 1'b1;
      reset_stage2 <= reset_stage1;
    end
  end

  // Scan mode hands the raw pin to the registers
  assign rst = scan_mode ? ~reset_n : ~reset_stage2;

endmodule
