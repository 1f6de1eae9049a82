// ------------------------------------------------------------------
// pin_order_top.sv  Small top for the pin-order check
// ------------------------------------------------------------------
module pin_case (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req_valid,
  output logic        req_ready,
  input  logic [11:0] req_data,
  output logic        rsp_valid,
  output logic [2:0]  rsp_data
);

  assign req_ready = 1'b1;
  assign rsp_valid = req_valid;
  assign rsp_data  = req_data[2:0];

endmodule
