// ------------------------------------------------------------------
// cdc_handshake_tb.sv  Held data of the handshake crossing under resets
// ------------------------------------------------------------------
`timescale 1ns/1ps

module cdc_handshake_tb;

  // ================================================================
  // Constants
  // ================================================================
  localparam real SOURCE_PERIOD_NS      = 5.0;
  localparam real DESTINATION_PERIOD_NS = 1.111;
  localparam real DRIFT_STEP_NS         = 0.013;
  localparam int  DRIFT_EVERY           = 37;
  localparam real WINDOW_NS             = 0.2;
  localparam int  REQUEST_WIDTH         = 21;
  localparam int  RESPONSE_WIDTH        = 32;
  localparam int  SWEEP_POINTS          = 400;
  localparam real SWEEP_STEP_NS         = 0.05;
  localparam int  CROSSED_POINTS        = 100;
  localparam int  REPORT_LIMIT          = 10;
  localparam int  INIT_CYCLES           = 2048;
  localparam real TIMEOUT_NS            = 1.0e7;

  // ================================================================
  // Clocks and module
  // ================================================================
  logic                      source_clk           = 1'b0;
  logic                      destination_clk      = 1'b0;
  logic                      source_rst           = 1'b1;
  logic                      destination_rst      = 1'b1;
  logic                      source_valid         = 1'b0;
  logic                      source_ready;
  logic [REQUEST_WIDTH-1:0]  source_data          = '0;
  logic                      source_done;
  logic [RESPONSE_WIDTH-1:0] source_response;
  logic                      destination_valid;
  logic [REQUEST_WIDTH-1:0]  destination_data;
  logic [RESPONSE_WIDTH-1:0] destination_response = '0;
  logic                      destination_enable   = 1'b0;

  qr_cdc_handshake #(
    .REQUEST_WIDTH  (REQUEST_WIDTH),
    .RESPONSE_WIDTH (RESPONSE_WIDTH),
    .REQUEST_RESET  (21'h0F_0101),
    .HAS_RESPONSE   (1'b1)
  ) dut (
    .source_clk           (source_clk),
    .source_rst           (source_rst),
    .source_valid         (source_valid),
    .source_ready         (source_ready),
    .source_data          (source_data),
    .source_done          (source_done),
    .source_response      (source_response),
    .destination_clk      (destination_clk),
    .destination_rst      (destination_rst),
    .destination_enable   (destination_enable),
    .destination_valid    (destination_valid),
    .destination_data     (destination_data),
    .destination_response (destination_response)
  );

  initial begin
    #1.37;
    forever #(SOURCE_PERIOD_NS / 2.0) source_clk = ~source_clk;
  end

  // The core clock slips against the APB clock by a small step now and
  // then, so the sweep meets every phase of the two
  int destination_cycles = 0;

  initial begin
    forever begin
      #(DESTINATION_PERIOD_NS / 2.0) destination_clk = 1'b1;
      #(DESTINATION_PERIOD_NS / 2.0) destination_clk = 1'b0;
      destination_cycles++;
      if (destination_cycles % DRIFT_EVERY == 0)
        #(DRIFT_STEP_NS);
    end
  end

  // The enable is the counter crossing's: the core's init_done, low in
  // a core reset and for at least the 2,048 cycles of initialization
  // after it
  int init_count = 0;

  always @(posedge destination_clk) begin
    if (destination_rst) begin
      destination_enable <= 1'b0;
      init_count         <= 0;
    end else if (init_count < INIT_CYCLES - 1) begin
      init_count <= init_count + 1;
    end else begin
      destination_enable <= 1'b1;
    end
  end

  // ================================================================
  // Traffic
  // ================================================================
  // A new word follows every transfer, and the response changes on
  // every core edge
  always @(posedge source_clk) begin
    if (source_valid && source_ready && !source_rst)
      source_data <= REQUEST_WIDTH'($urandom);
  end

  always @(posedge destination_clk)
    destination_response <= $urandom;

  // ================================================================
  // Held data around each capture
  // ================================================================
  realtime request_changed    = -1.0e9;
  realtime response_changed   = -1.0e9;
  int      captures           = 0;
  int      violations         = 0;
  int      request_violations = 0;

  always @(dut.request_data)
    request_changed = $realtime;

  always @(dut.response_data)
    response_changed = $realtime;

  function automatic void judge(input bit request, input realtime edge_time, input realtime changed);
    string what;
    what = request ? "request data" : "response data";
    if (changed > edge_time - WINDOW_NS && changed < edge_time + WINDOW_NS) begin
      violations++;
      request_violations += request;
      if ((request ? request_violations : violations - request_violations) <= REPORT_LIMIT)
        $display("VIOLATION %s captured at %0.3f ns, changed at %0.3f ns (%0.3f ns from the edge)", what,
                 edge_time, changed, changed - edge_time);
    end
  endfunction

  // destination_valid and source_done rise on the capturing edge and
  // stay high for one cycle, so they are read just after it
  always @(posedge destination_clk) begin
    realtime edge_time;
    edge_time = $realtime;
    #(WINDOW_NS);
    if (destination_valid === 1'b1) begin
      captures++;
      judge(1'b1, edge_time, request_changed);
    end
  end

  always @(posedge source_clk) begin
    realtime edge_time;
    edge_time = $realtime;
    #(WINDOW_NS);
    if (source_done === 1'b1) begin
      captures++;
      judge(1'b0, edge_time, response_changed);
    end
  end

  // The destination data loads only on an edge that captures, or
  // takes its reset value, never elsewhere
  bit capture_at_edge = 1'b0;
  bit reset_at_edge   = 1'b1;
  int load_violations = 0;

  always @(posedge destination_clk) begin
    capture_at_edge = (dut.capture === 1'b1);
    reset_at_edge   = (destination_rst !== 1'b0);
  end

  always @(dut.destination_data) begin
    if (!capture_at_edge && !reset_at_edge) begin
      load_violations++;
      if (load_violations <= REPORT_LIMIT)
        $display("VIOLATION destination data loaded at %0.3f ns without a capture", $realtime);
    end
  end

  // A handshake that stops ends the run as a failure
  initial begin
    #(TIMEOUT_NS);
    $display("CDC HANDSHAKE FAIL: time-out after %0.0f ns with %0d captures", TIMEOUT_NS, captures);
    $finish;
  end

  // ================================================================
  // Sweep
  // ================================================================
  // Each point waits for a request to rise, then asserts one side's
  // reset after the swept offset. The reset asserts at any time and
  // releases just after an edge of its own clock, as the synchronizers
  // of the block deliver it.
  task automatic reset_side(input bit source_side, input real offset_ns);
    @(posedge source_clk iff (source_valid && source_ready && !source_rst));
    #(offset_ns);
    if (source_side) begin
      source_rst = 1'b1;
      repeat (3) @(posedge source_clk);
      #0.05;
      source_rst = 1'b0;
    end else begin
      destination_rst = 1'b1;
      repeat (3) @(posedge destination_clk);
      #0.05;
      destination_rst = 1'b0;
    end
    repeat (6) @(posedge source_clk);
  endtask

  // Destination reset first, with the request waiting, then the source
  // reset at the swept offset within one source cycle, and the
  // destination released two or three of its edges after that
  task automatic reset_both(input real offset_ns, input int release_edges);
    @(posedge source_clk iff (source_valid && source_ready && !source_rst));
    destination_rst = 1'b1;
    repeat (11) @(posedge source_clk);
    #(offset_ns);
    source_rst = 1'b1;
    repeat (release_edges) @(posedge destination_clk);
    #0.05;
    destination_rst = 1'b0;
    repeat (3) @(posedge source_clk);
    #0.05;
    source_rst = 1'b0;
    repeat (6) @(posedge source_clk);
  endtask

  initial begin
    repeat (3) @(posedge source_clk);
    #0.05;
    source_rst = 1'b0;
    @(posedge destination_clk);
    #0.05;
    destination_rst = 1'b0;
    source_valid = 1'b1;
    repeat (10) @(posedge source_clk);

    for (int i = 0; i < SWEEP_POINTS; i++)
      reset_side(1'b1, SWEEP_STEP_NS * i);
    $display("CHECK source reset swept over %0.2f ns: %0d captures, %0d violations (%0d of request data)",
             SWEEP_STEP_NS * SWEEP_POINTS, captures, violations, request_violations);
    for (int i = 0; i < SWEEP_POINTS; i++)
      reset_side(1'b0, SWEEP_STEP_NS * i);
    $display("CHECK destination reset swept over %0.2f ns: %0d captures, %0d violations (%0d of request data)",
             SWEEP_STEP_NS * SWEEP_POINTS, captures, violations, request_violations);
    for (int i = 0; i < 2 * CROSSED_POINTS; i++)
      reset_both(SOURCE_PERIOD_NS * (i / 2) / CROSSED_POINTS, 2 + i % 2);
    $display("CHECK source reset within a destination reset swept over %0.2f ns: %0d captures, %0d violations (%0d of request data)",
             SOURCE_PERIOD_NS, captures, violations, request_violations);

    $display("CHECK destination data loaded without a capture: %0d times", load_violations);
    if (captures < 2 * SWEEP_POINTS)
      $display("CDC HANDSHAKE FAIL: only %0d captures", captures);
    else
      $display("CDC HANDSHAKE %s", (violations == 0 && load_violations == 0) ? "PASS" : "FAIL");
    $finish;
  end

endmodule
