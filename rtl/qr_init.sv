// ------------------------------------------------------------------
// qr_init.sv  Macro initialization sequencer
// ------------------------------------------------------------------
module qr_init
  import qr_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        config_arrived,
  output logic        init_active,
  output logic [10:0] init_addr,
  output logic        init_done
);

  logic config_received;
  logic last_word;

  assign last_word = (init_addr == 11'(INIT_WORDS - 1));

  // The last word is written again while the configuration is awaited
  always_ff @(posedge clk) begin
    if (rst) begin
      init_active     <= 1'b1;
      init_addr       <= '0;
      init_done       <= 1'b0;
      config_received <= 1'b0;
    end else if (init_active) begin
      if (config_arrived) begin
        config_received <= 1'b1;
      end
      if (!last_word) begin
        init_addr <= init_addr + 11'd1;
      end else if (config_received || config_arrived) begin
        init_active <= 1'b0;
        init_done   <= 1'b1;
      end
    end
  end

endmodule
