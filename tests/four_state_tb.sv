// ------------------------------------------------------------------
// four_state_tb.sv  Known control outputs after both resets
// ------------------------------------------------------------------
`timescale 1ns/1ps

module four_state_tb;

  // ================================================================
  // Pins
  // ================================================================
  localparam real CLK_PERIOD_NS  = 1.111;
  localparam real PCLK_PERIOD_NS = 5.0;
  localparam int  INIT_LIMIT     = 6000;
  localparam int  AFTER_INIT     = 400;
  localparam int  REPORT_LIMIT   = 10;

  logic         clk       = 1'b0;
  logic         pclk      = 1'b0;
  logic         rst_n     = 1'b1;
  logic         presetn   = 1'b1;
  logic         tx_valid  = 1'b0;
  logic         tx_ready;
  logic [73:0]  tx_data   = '0;
  logic         ack_valid = 1'b0;
  logic         ack_ready;
  logic [44:0]  ack_data  = '0;
  logic         rfd_valid = 1'b0;
  logic         rfd_ready;
  logic [11:0]  rfd_page  = '0;
  logic         rtx_valid;
  logic         rtx_ready = 1'b1;
  logic [27:0]  rtx_data;
  logic         rel_valid;
  logic         rel_ready = 1'b1;
  logic [11:0]  rel_page;
  logic         psel      = 1'b0;
  logic         penable   = 1'b0;
  logic         pwrite    = 1'b0;
  logic [11:0]  paddr     = '0;
  logic [31:0]  pwdata    = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         scan_mode = 1'b0;
  logic         scan_en   = 1'b0;
  logic [8:0]   scan_in   = '0;
  logic [8:0]   scan_out;

  quirpon_rts dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .pclk      (pclk),
    .presetn   (presetn),
    .tx_valid  (tx_valid),
    .tx_ready  (tx_ready),
    .tx_data   (tx_data),
    .ack_valid (ack_valid),
    .ack_ready (ack_ready),
    .ack_data  (ack_data),
    .rfd_valid (rfd_valid),
    .rfd_ready (rfd_ready),
    .rfd_page  (rfd_page),
    .rtx_valid (rtx_valid),
    .rtx_ready (rtx_ready),
    .rtx_data  (rtx_data),
    .rel_valid (rel_valid),
    .rel_ready (rel_ready),
    .rel_page  (rel_page),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .paddr     (paddr),
    .pwdata    (pwdata),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #1.37;
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  // ================================================================
  // Unknown outputs
  // ================================================================
  bit  checking = 1'b0;
  int  unknown_count = 0;

  function automatic string control_outputs();
    return $sformatf("tx_ready %b ack_ready %b rfd_ready %b rtx_valid %b rel_valid %b pready %b pslverr %b scan_out %b",
                     tx_ready, ack_ready, rfd_ready, rtx_valid, rel_valid, pready, pslverr, scan_out);
  endfunction

  task automatic look(input string edge_name);
    if (checking && $isunknown({tx_ready, ack_ready, rfd_ready, rtx_valid, rel_valid,
                                pready, pslverr, scan_out})) begin
      unknown_count++;
      if (unknown_count <= REPORT_LIMIT)
        $display("UNKNOWN %0.3f ns at %s: %s", $realtime, edge_name, control_outputs());
    end
  endtask

  always @(negedge clk)  look("clk");
  always @(negedge pclk) look("pclk");

  // ================================================================
  // Sequence
  // ================================================================
  int cycles_to_ready;

  initial begin
    #0.2;
    rst_n   = 1'b0;
    presetn = 1'b0;
    repeat (3) @(posedge pclk);
    repeat (2) @(posedge clk);
    checking = 1'b1;
    $display("CHECK from %0.3f ns, in reset", $realtime);

    @(negedge pclk);
    presetn = 1'b1;
    repeat (3) @(posedge pclk);
    @(negedge clk);
    rst_n = 1'b1;

    cycles_to_ready = 0;
    while (!(tx_ready === 1'b1 && ack_ready === 1'b1 && rfd_ready === 1'b1)
           && cycles_to_ready < INIT_LIMIT) begin
      @(posedge clk);
      cycles_to_ready++;
    end
    if (cycles_to_ready >= INIT_LIMIT) begin
      $display("INIT did not end within %0d cycles: %s", INIT_LIMIT, control_outputs());
      $display("FOUR STATE FAIL");
      $finish;
    end
    $display("INIT ended %0d cycles after the core reset, at %0.3f ns", cycles_to_ready, $realtime);

    // A register read, so that pready and pslverr also move
    @(negedge pclk);
    psel  = 1'b1;
    paddr = 12'h00C;
    @(negedge pclk);
    penable = 1'b1;
    @(posedge pclk);
    while (pready !== 1'b1 && cycles_to_ready < INIT_LIMIT + 1000) begin
      @(posedge pclk);
      cycles_to_ready++;
    end
    @(negedge pclk);
    psel    = 1'b0;
    penable = 1'b0;

    repeat (AFTER_INIT) @(posedge clk);
    $display("CHECK to %0.3f ns, %0d unknown samples, at the end %s", $realtime, unknown_count,
             control_outputs());
    $display("FOUR STATE %s", unknown_count == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
