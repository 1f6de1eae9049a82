// ------------------------------------------------------------------
// qr_cdc_handshake.sv  Four-phase handshake crossing with held data
// ------------------------------------------------------------------
module qr_cdc_handshake #(
  parameter int                      REQUEST_WIDTH  = 1,
  parameter int                      RESPONSE_WIDTH = 1,
  parameter logic [REQUEST_WIDTH-1:0] REQUEST_RESET = '0,
  parameter bit                      HAS_RESPONSE   = 1'b1
) (
  // Source side
  input  logic                      source_clk,
  input  logic                      source_rst,
  input  logic                      source_valid,
  output logic                      source_ready,
  input  logic [REQUEST_WIDTH-1:0]  source_data,
  output logic                      source_done,
  output logic [RESPONSE_WIDTH-1:0] source_response,

  // Destination side
  input  logic                      destination_clk,
  input  logic                      destination_rst,
  input  logic                      destination_enable,
  output logic                      destination_valid,
  output logic [REQUEST_WIDTH-1:0]  destination_data,
  input  logic [RESPONSE_WIDTH-1:0] destination_response
);

  typedef enum logic [1:0] {
    SOURCE_IDLE    = 2'd0,
    SOURCE_REQUEST = 2'd1,
    SOURCE_RELEASE = 2'd2
  } source_state_t;

  source_state_t              source_state;
  logic                       request;
  logic [REQUEST_WIDTH-1:0]   request_data;
  logic                       acknowledge;
  logic                       acknowledge_sync;
  logic                       request_sync;
  logic                       capture;
  logic                       capture_done;
  logic [RESPONSE_WIDTH-1:0]  response_data;

  // ----------------------------------------------------------------
  // Source side
  // ----------------------------------------------------------------

  qr_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk      (source_clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  // A new request also waits for the old acknowledge to fall, so that a
  // reset of either side alone never leaves the two phases out of step.
  assign source_ready = (source_state == SOURCE_IDLE) && !acknowledge_sync;

  always_ff @(posedge source_clk) begin
    if (source_rst) begin
      source_state <= SOURCE_IDLE;
      request      <= 1'b0;
      source_done  <= 1'b0;
    end else begin
      source_done <= 1'b0;
      case (source_state)
        SOURCE_IDLE: begin
          if (source_valid && source_ready) begin
            request      <= 1'b1;
            source_state <= SOURCE_REQUEST;
          end
        end
        SOURCE_REQUEST: begin
          if (acknowledge_sync) begin
            request      <= 1'b0;
            source_done  <= 1'b1;
            source_state <= SOURCE_RELEASE;
          end
        end
        default: begin
          if (!acknowledge_sync) begin
            source_state <= SOURCE_IDLE;
          end
        end
      endcase
    end
  end

  // Request data has no reset, because the destination may still be taking
  // it when a source reset drops the request. The next load waits for the
  // source reset synchronizer, at least two source_clk edges after the
  // request fell. This covers the two destination_clk synchronizer stages
  // and the capture edge only while two source periods exceed three
  // destination periods (10 ns against 3.3 ns at 200 MHz and 900 MHz).
  always_ff @(posedge source_clk) begin
    if (!source_rst && source_state == SOURCE_IDLE && source_valid && source_ready) begin
      request_data <= source_data;
    end
  end

  // Response held by the destination while the acknowledge is high
  if (HAS_RESPONSE) begin : g_source_response
    always_ff @(posedge source_clk) begin
      if (source_rst) begin
        source_response <= '0;
      end else if (source_state == SOURCE_REQUEST && acknowledge_sync) begin
        source_response <= response_data;
      end
    end
  end else begin : g_no_source_response
    assign source_response = '0;
  end

  // ----------------------------------------------------------------
  // Destination side
  // ----------------------------------------------------------------

  qr_sync #(.WIDTH(1)) u_request_sync (
    .clk      (destination_clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  assign capture = destination_enable && request_sync && !acknowledge && !capture_done;

  // Request data has been stable since before the request rose
  always_ff @(posedge destination_clk) begin
    if (destination_rst) begin
      destination_data <= REQUEST_RESET;
      capture_done     <= 1'b0;
      acknowledge      <= 1'b0;
    end else begin
      capture_done <= capture;
      if (capture) begin
        destination_data <= request_data;
      end
      if (capture_done) begin
        acknowledge <= 1'b1;
      end else if (acknowledge && !request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  assign destination_valid = capture_done;

  // Response sampled the cycle after the request data lands. It has no
  // reset, because the source may still be taking it on an acknowledge that
  // the destination reset has already cleared. A destination_enable held low
  // after that reset keeps the next load away from the old acknowledge.
  if (HAS_RESPONSE) begin : g_destination_response
    always_ff @(posedge destination_clk) begin
      if (!destination_rst && capture_done) begin
        response_data <= destination_response;
      end
    end
  end else begin : g_no_destination_response
    assign response_data = '0;
  end

endmodule
