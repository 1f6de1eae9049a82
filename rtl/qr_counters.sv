// ------------------------------------------------------------------
// qr_counters.sv  Event counters in the core clock domain
// ------------------------------------------------------------------
module qr_counters (
  input  logic        clk,
  input  logic        rst,

  // One bit per source that may pulse in the same cycle
  input  logic [1:0]  event_pulse,
  input  logic [3:0]  expiry_pulse,
  input  logic [3:0]  stale_pulse,
  input  logic        spill_pulse,
  input  logic [4:0]  error_pulse,
  input  logic        release_pulse,

  // Read port, index 0 is EVENTS
  input  logic [2:0]  read_index,
  output logic [31:0] read_value
);

  localparam int COUNTERS = 6;

  logic [1:0]  event_pulse_q;
  logic [3:0]  expiry_pulse_q;
  logic [3:0]  stale_pulse_q;
  logic        spill_pulse_q;
  logic [4:0]  error_pulse_q;
  logic        release_pulse_q;
  logic [2:0]  increment [COUNTERS];
  logic [31:0] count [COUNTERS];

  // Pulses arrive from across the block, so they are registered first
  always_ff @(posedge clk) begin
    if (rst) begin
      event_pulse_q   <= '0;
      expiry_pulse_q  <= '0;
      stale_pulse_q   <= '0;
      spill_pulse_q   <= 1'b0;
      error_pulse_q   <= '0;
      release_pulse_q <= 1'b0;
    end else begin
      event_pulse_q   <= event_pulse;
      expiry_pulse_q  <= expiry_pulse;
      stale_pulse_q   <= stale_pulse;
      spill_pulse_q   <= spill_pulse;
      error_pulse_q   <= error_pulse;
      release_pulse_q <= release_pulse;
    end
  end

  // Sum of the pulses of each kind
  always_comb begin
    increment[0] = 3'(event_pulse_q[0]) + 3'(event_pulse_q[1]);
    increment[1] = 3'(expiry_pulse_q[0]) + 3'(expiry_pulse_q[1]) + 3'(expiry_pulse_q[2]) + 3'(expiry_pulse_q[3]);
    increment[2] = 3'(stale_pulse_q[0]) + 3'(stale_pulse_q[1]) + 3'(stale_pulse_q[2]) + 3'(stale_pulse_q[3]);
    increment[3] = 3'(spill_pulse_q);
    increment[4] = 3'(error_pulse_q[0]) + 3'(error_pulse_q[1]) + 3'(error_pulse_q[2]) + 3'(error_pulse_q[3]) + 3'(error_pulse_q[4]);
    increment[5] = 3'(release_pulse_q);
  end

  // Counters wrap at 2^32
  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (rst) begin
        count[i] <= '0;
      end else begin
        count[i] <= count[i] + 32'(increment[i]);
      end
    end
  end

  // Read mux
  always_comb begin
    read_value = '0;
    for (int i = 0; i < COUNTERS; i++) begin
      if (read_index == 3'(i)) begin
        read_value = count[i];
      end
    end
  end

endmodule
