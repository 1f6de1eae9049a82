// ------------------------------------------------------------------
// quirpon_rts_port_trace.sv  Output port trace for revision compares
// ------------------------------------------------------------------
`timescale 1ns/1ps

module quirpon_rts_port_trace;

  // Output ports in the order of the port list
  typedef struct packed {
    logic        tx_ready;
    logic        ack_ready;
    logic        rfd_ready;
    logic        rtx_valid;
    logic [27:0] rtx_data;
    logic        rel_valid;
    logic [11:0] rel_page;
    logic [31:0] prdata;
    logic        pready;
    logic        pslverr;
    logic [8:0]  scan_out;
  } core_sample_t;

  typedef struct packed {
    logic [31:0] prdata;
    logic        pready;
    logic        pslverr;
  } apb_sample_t;

  string        trace_path;
  int           trace_file = 0;
  longint       clk_edges  = 0;
  longint       pclk_edges = 0;
  core_sample_t core_now;
  core_sample_t core_last;
  apb_sample_t  apb_now;
  apb_sample_t  apb_last;

  // ================================================================
  // Header
  // ================================================================
  // Widths are those of the block, so that a port that grows past its
  // field here shows up as a value of the wrong width.
  initial begin
    if ($value$plusargs("port_trace=%s", trace_path)) begin
      trace_file = $fopen(trace_path, "w");
      if (trace_file == 0)
        $display("ERROR port trace: cannot write %s", trace_path);
    end
    if (trace_file != 0) begin
      $fwrite(trace_file, "PORTS clk tx_ready:%0d ack_ready:%0d rfd_ready:%0d rtx_valid:%0d rtx_data:%0d",
              $bits(quirpon_rts_tb.dut.tx_ready), $bits(quirpon_rts_tb.dut.ack_ready),
              $bits(quirpon_rts_tb.dut.rfd_ready), $bits(quirpon_rts_tb.dut.rtx_valid),
              $bits(quirpon_rts_tb.dut.rtx_data));
      $fwrite(trace_file, " rel_valid:%0d rel_page:%0d prdata:%0d pready:%0d pslverr:%0d scan_out:%0d\n",
              $bits(quirpon_rts_tb.dut.rel_valid), $bits(quirpon_rts_tb.dut.rel_page),
              $bits(quirpon_rts_tb.dut.prdata), $bits(quirpon_rts_tb.dut.pready),
              $bits(quirpon_rts_tb.dut.pslverr), $bits(quirpon_rts_tb.dut.scan_out));
      $fwrite(trace_file, "PORTS pclk prdata:%0d pready:%0d pslverr:%0d\n",
              $bits(quirpon_rts_tb.dut.prdata), $bits(quirpon_rts_tb.dut.pready),
              $bits(quirpon_rts_tb.dut.pslverr));
    end
  end

  // ================================================================
  // Samples
  // ================================================================
  // Each edge takes the values from before the edge, as a flop at the
  // pins would. A line is written only where a value differs from the
  // edge before, and holds until the next line of its clock.
  always @(posedge quirpon_rts_tb.clk) begin
    clk_edges++;
    core_now = '{tx_ready:  $sampled(quirpon_rts_tb.dut.tx_ready),
                 ack_ready: $sampled(quirpon_rts_tb.dut.ack_ready),
                 rfd_ready: $sampled(quirpon_rts_tb.dut.rfd_ready),
                 rtx_valid: $sampled(quirpon_rts_tb.dut.rtx_valid),
                 rtx_data:  $sampled(quirpon_rts_tb.dut.rtx_data),
                 rel_valid: $sampled(quirpon_rts_tb.dut.rel_valid),
                 rel_page:  $sampled(quirpon_rts_tb.dut.rel_page),
                 prdata:    $sampled(quirpon_rts_tb.dut.prdata),
                 pready:    $sampled(quirpon_rts_tb.dut.pready),
                 pslverr:   $sampled(quirpon_rts_tb.dut.pslverr),
                 scan_out:  $sampled(quirpon_rts_tb.dut.scan_out)};
    if (trace_file != 0 && (clk_edges == 1 || core_now !== core_last))
      $fwrite(trace_file, "clk %0d %0.3f %b %b %b %b %b %b %b %b %b %b %b\n", clk_edges, $realtime,
              core_now.tx_ready, core_now.ack_ready, core_now.rfd_ready, core_now.rtx_valid,
              core_now.rtx_data, core_now.rel_valid, core_now.rel_page, core_now.prdata,
              core_now.pready, core_now.pslverr, core_now.scan_out);
    core_last = core_now;
  end

  always @(posedge quirpon_rts_tb.pclk) begin
    pclk_edges++;
    apb_now = '{prdata:  $sampled(quirpon_rts_tb.dut.prdata),
                pready:  $sampled(quirpon_rts_tb.dut.pready),
                pslverr: $sampled(quirpon_rts_tb.dut.pslverr)};
    if (trace_file != 0 && (pclk_edges == 1 || apb_now !== apb_last))
      $fwrite(trace_file, "pclk %0d %0.3f %b %b %b\n", pclk_edges, $realtime,
              apb_now.prdata, apb_now.pready, apb_now.pslverr);
    apb_last = apb_now;
  end

  // The edge counts close the trace. A run that stops without its final
  // blocks leaves a trace without them.
  final begin
    if (trace_file != 0) begin
      $fwrite(trace_file, "END clk %0d pclk %0d\n", clk_edges, pclk_edges);
      $fclose(trace_file);
    end
  end

endmodule

bind quirpon_rts_tb quirpon_rts_port_trace u_port_trace ();
