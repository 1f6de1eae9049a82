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

  logic [15:0] period;
  logic [15:0] cycle_count;
  logic [15:0] count_next;
  logic        last_cycle;

  assign period     = (tick_period < PERIOD_MIN) ? PERIOD_MIN : tick_period;
  assign count_next = last_cycle ? 16'd0 : cycle_count + 16'd1;

  // The period is compared every cycle with the value now in the core, so
  // a count that already reaches a smaller new value ends the tick at once.
  // The comparison is made one cycle ahead, and last_cycle doubles as the
  // early wake-up that opens the wheel gate for the new value of now.
  always_ff @(posedge clk) begin
    if (rst) begin
      cycle_count <= '0;
      last_cycle  <= 1'b0;
      now         <= '0;
    end else begin
      cycle_count <= count_next;
      last_cycle  <= (count_next >= period - 16'd1);
      if (last_cycle) begin
        now <= now + 1'b1;
      end
    end
  end

  assign tick_soon = last_cycle;

endmodule
