// ------------------------------------------------------------------
// idle_case_tb.sv  Idle, parked and workload runs of the power cases
// ------------------------------------------------------------------
`timescale 1ns/1ps

// Stimulus of every bench below. PARKED sets what happens before and in
// the parked window: "quiet" loads the flops and then stops, "busy" keeps
// them toggling, and "unloaded" never opens the gate, so they stay unknown.
module idle_case_driver #(parameter string PARKED = "quiet") (
  input  logic        clk,
  output logic        en,
  output logic [31:0] d
);

  string test_name = "workload";

  initial begin
    en = 1'b0;
    d  = '0;
    void'($value$plusargs("test=%s", test_name));
    repeat (20) @(posedge clk);
    if (test_name == "idle") begin
      $display("FIGURE idle_start_ns %0.1f", $realtime);
      repeat (400) @(posedge clk);
      $display("FIGURE idle_end_ns %0.1f", $realtime);

      // Traffic before the parked window
      en = (PARKED != "unloaded");
      repeat (100) begin
        @(negedge clk);
        d = $urandom;
      end
      en = (PARKED == "busy");
      repeat (20) @(posedge clk);

      // Parked window
      $display("FIGURE parked_start_ns %0.1f", $realtime);
      repeat (400) begin
        @(negedge clk);
        if (PARKED == "busy")
          d = $urandom;
      end
      $display("FIGURE parked_end_ns %0.1f", $realtime);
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

module idle_case_tb;

  logic        clk = 1'b0;
  logic        en;
  logic [31:0] d;
  logic [31:0] q;

  always #0.5555 clk = ~clk;

  power_case dut (.clk(clk), .en(en), .d(d), .q(q));
  idle_case_driver #(.PARKED("quiet")) driver (.clk(clk), .en(en), .d(d));

endmodule

module idle_case_busy_tb;

  logic        clk = 1'b0;
  logic        en;
  logic [31:0] d;
  logic [31:0] q;

  always #0.5555 clk = ~clk;

  power_case dut (.clk(clk), .en(en), .d(d), .q(q));
  idle_case_driver #(.PARKED("busy")) driver (.clk(clk), .en(en), .d(d));

endmodule

module idle_case_unloaded_tb;

  logic        clk = 1'b0;
  logic        en;
  logic [31:0] d;
  logic [31:0] q;

  always #0.5555 clk = ~clk;

  power_case dut (.clk(clk), .en(en), .d(d), .q(q));
  idle_case_driver #(.PARKED("unloaded")) driver (.clk(clk), .en(en), .d(d));

endmodule
