// ------------------------------------------------------------------
// qr_clock_control.sv  Coarse clock gates with their enable flops
// ------------------------------------------------------------------
module qr_clock_control #(
  parameter int GATES = 6
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             init_active,
  input  logic             scan_mode,

  // Per gate: engines 0 to 3, page-chain unit, wheel
  input  logic [GATES-1:0] unit_request,
  input  logic [GATES-1:0] unit_busy,
  output logic [GATES-1:0] gated_clk,
  output logic [GATES-1:0] gate_open
);

  logic [GATES-1:0] gate_enable;

  // Every gate stays open through reset and initialization
  always_ff @(posedge clk) begin
    if (rst) begin
      gate_enable <= '1;
    end else begin
      gate_enable <= unit_request | unit_busy | {GATES{init_active}};
    end
  end

  assign gate_open = gate_enable;

  for (genvar gate = 0; gate < GATES; gate++) begin : g_gate
    qr_clock_gate u_gate (
      .clk         (clk),
      .enable      (gate_enable[gate]),
      .test_enable (scan_mode),
      .gated_clk   (gated_clk[gate])
    );
  end

endmodule
