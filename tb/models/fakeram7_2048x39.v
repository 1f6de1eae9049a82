// ------------------------------------------------------------------
// fakeram7_2048x39.v  Simulation model with plain writes
// ------------------------------------------------------------------
module fakeram7_2048x39 (
  input              clk,
  input              ce_in,
  input              we_in,
  input  [10:0]     addr_in,
  input  [38:0]   wd_in,
  output reg [38:0] rd_out
);

  reg [38:0] mem [0:2047];

  // A write replaces the word, and the port reads the old contents
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end
  end

endmodule
