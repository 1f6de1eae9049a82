// ------------------------------------------------------------------
// qr_tick.sv  Free-running tick counter
// ------------------------------------------------------------------
module qr_tick
  import qr_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic [15:0]       tick_period,
  output logic [TICK_W-1:0] now,
  output logic              tick_soon
);

  localparam logic [15:0] PERIOD_MIN = 16'd16;

  logic [15:0] period_next;
  logic [15:0] period;
  logic [15:0] cycle_count;
  logic        last_cycle;

  assign period_next = (tick_period < PERIOD_MIN) ? PERIOD_MIN : tick_period;
  assign last_cycle  = (cycle_count == period - 16'd1);

  // A new period is taken at the start of each tick
  always_ff @(posedge clk) begin
    if (rst) begin
      cycle_count <= '0;
      period      <= period_next;
      now         <= '0;
    end else if (last_cycle) begin
      cycle_count <= '0;
      period      <= period_next;
      now         <= now + 1'b1;
    end else begin
      cycle_count <= cycle_count + 16'd1;
    end
  end

  // High through the last cycle of each tick, so the wheel gate opens for the new value
  always_ff @(posedge clk) begin
    if (rst) begin
      tick_soon <= 1'b0;
    end else begin
      tick_soon <= (cycle_count == period - 16'd2);
    end
  end

endmodule
