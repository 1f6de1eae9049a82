// ------------------------------------------------------------------
// power_case_tb.sv  Idle and workload runs of the power cases
// ------------------------------------------------------------------
`timescale 1ns/1ps

module power_case_tb;

  logic        clk = 1'b0;
  logic        en  = 1'b0;
  logic [31:0] d   = '0;
  logic [31:0] q;
  string       test_name = "workload";

  power_case dut (.clk(clk), .en(en), .d(d), .q(q));

  always #0.5555 clk = ~clk;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    repeat (20) @(posedge clk);
    if (test_name == "idle") begin
      $display("FIGURE idle_start_ns %0.1f", $realtime);
      repeat (400) @(posedge clk);
      $display("FIGURE idle_end_ns %0.1f", $realtime);
    end else begin
      en = 1'b1;
      $display("FIGURE workload_start_ns %0.1f", $realtime);
      repeat (400) begin
        @(negedge clk);
        d = $urandom;
      end
      $display("FIGURE workload_end_ns %0.1f", $realtime);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
