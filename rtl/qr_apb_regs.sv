// ------------------------------------------------------------------
// qr_apb_regs.sv  APB3 register file
// ------------------------------------------------------------------
module qr_apb_regs (
  input  logic        pclk,
  input  logic        prst,

  // APB3 slave
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // Core readiness from the clk domain
  input  logic        core_ready,

  // Configuration crossing, {retry_limit, tick_period, enable}
  output logic        config_valid,
  input  logic        config_ready,
  output logic [20:0] config_data,

  // Counter read crossing
  output logic        counter_valid,
  input  logic        counter_ready,
  output logic [2:0]  counter_index,
  input  logic        counter_done,
  input  logic [31:0] counter_value
);

  // Register indexes, paddr[11:2]
  localparam logic [9:0] REG_CTRL        = 10'd0;
  localparam logic [9:0] REG_TICK        = 10'd1;
  localparam logic [9:0] REG_RETRY_LIMIT = 10'd2;
  localparam logic [9:0] REG_STATUS      = 10'd3;
  localparam logic [9:0] REG_EVENTS      = 10'd4;
  localparam logic [9:0] REG_RELEASES    = 10'd9;
  localparam logic [9:0] REG_SCRATCH     = 10'd10;

  // Reset values
  localparam logic        CTRL_RESET        = 1'b1;
  localparam logic [15:0] TICK_RESET        = 16'h0080;
  localparam logic [3:0]  RETRY_LIMIT_RESET = 4'h7;

  logic        ctrl_enable;
  logic [15:0] tick_period;
  logic [3:0]  retry_limit;
  logic [31:0] scratch;
  logic        config_dirty;
  logic        core_ready_sync;
  logic        counter_wait;
  logic        counter_issued;

  logic        access_start;
  logic        access_end;
  logic [9:0]  index;
  logic        aligned;
  logic        is_config;
  logic        is_counter;
  logic        is_mapped;
  logic [31:0] read_data;

  qr_sync #(.WIDTH(1)) u_core_ready_sync (
    .clk      (pclk),
    .data_in  (core_ready),
    .data_out (core_ready_sync)
  );

  // ----------------------------------------------------------------
  // Address decode
  // ----------------------------------------------------------------

  // An access is decoded whenever it is selected and not yet answered, not
  // only in its setup phase. A setup phase that fell in the reset release
  // is then taken up in the access phase, so that access still completes.
  assign access_start = psel && !pready && !counter_wait;
  assign access_end   = psel && penable && pready;
  assign index        = paddr[11:2];
  assign aligned      = (paddr[1:0] == 2'b00);
  assign is_config    = aligned && (index == REG_CTRL || index == REG_TICK || index == REG_RETRY_LIMIT || index == REG_SCRATCH);
  assign is_counter   = aligned && (index >= REG_EVENTS) && (index <= REG_RELEASES);
  assign is_mapped    = is_config || is_counter || (aligned && index == REG_STATUS);

  always_comb begin
    read_data = '0;
    case (index)
      REG_CTRL:        read_data[0]    = ctrl_enable;
      REG_TICK:        read_data[15:0] = tick_period;
      REG_RETRY_LIMIT: read_data[3:0]  = retry_limit;
      REG_STATUS:      read_data[1:0]  = {config_valid || !config_ready, core_ready_sync};
      REG_SCRATCH:     read_data       = scratch;
      default:         read_data       = '0;
    endcase
  end

  // ----------------------------------------------------------------
  // Transfers
  // ----------------------------------------------------------------

  // Every response leaves from a flop: pready is raised at the end of the
  // setup phase for an access that needs no core data, giving no wait state.
  // An access first seen in its access phase is answered one cycle later.
  always_ff @(posedge pclk) begin
    if (prst) begin
      prdata        <= '0;
      pready        <= 1'b0;
      pslverr       <= 1'b0;
      counter_wait  <= 1'b0;
      counter_index <= '0;
    end else if (access_end) begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
    end else if (access_start) begin
      if (pwrite) begin
        pready  <= 1'b1;
        pslverr <= !is_mapped;
      end else if (is_counter && core_ready_sync) begin
        counter_wait  <= 1'b1;
        counter_index <= 3'(index - REG_EVENTS);
      end else begin
        prdata  <= read_data;
        pready  <= 1'b1;
        pslverr <= !is_mapped || is_counter;
      end
    end else if (counter_wait) begin
      if (!core_ready_sync) begin
        pready       <= 1'b1;
        pslverr      <= 1'b1;
        counter_wait <= 1'b0;
      end else if (counter_issued && counter_done) begin
        prdata       <= counter_value;
        pready       <= 1'b1;
        counter_wait <= 1'b0;
      end
    end
  end

  // Counter request, issued once the crossing is idle
  assign counter_valid = counter_wait && !counter_issued && core_ready_sync;

  always_ff @(posedge pclk) begin
    if (prst) begin
      counter_issued <= 1'b0;
    end else if (counter_valid && counter_ready) begin
      counter_issued <= 1'b1;
    end else if (!counter_wait) begin
      counter_issued <= 1'b0;
    end
  end

  // ----------------------------------------------------------------
  // Configuration registers
  // ----------------------------------------------------------------

  always_ff @(posedge pclk) begin
    if (prst) begin
      ctrl_enable <= CTRL_RESET;
      tick_period <= TICK_RESET;
      retry_limit <= RETRY_LIMIT_RESET;
      scratch     <= '0;
    end else if (access_start && pwrite && aligned) begin
      case (index)
        REG_CTRL:        ctrl_enable <= pwdata[0];
        REG_TICK:        tick_period <= pwdata[15:0];
        REG_RETRY_LIMIT: retry_limit <= pwdata[3:0];
        REG_SCRATCH:     scratch     <= pwdata;
        default:         ;
      endcase
    end
  end

  // ----------------------------------------------------------------
  // Configuration transfer
  // ----------------------------------------------------------------

  // All three registers travel as one word. A write during a transfer marks
  // the set dirty again, so the last value written always reaches the core.
  // While the core is not ready the set is sent over and over, because the
  // core waits for it before it ends initialization.
  assign config_data  = {retry_limit, tick_period, ctrl_enable};
  assign config_valid = config_dirty || !core_ready_sync;

  always_ff @(posedge pclk) begin
    if (prst) begin
      config_dirty <= 1'b1;
    end else if (access_start && pwrite && aligned && (index == REG_CTRL || index == REG_TICK || index == REG_RETRY_LIMIT)) begin
      config_dirty <= 1'b1;
    end else if (config_valid && config_ready) begin
      config_dirty <= 1'b0;
    end
  end

endmodule
