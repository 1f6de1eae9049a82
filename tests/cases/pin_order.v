// ------------------------------------------------------------------
// pin_order.v  Small netlist for the pin-order check
// ------------------------------------------------------------------
module pin_case (clk,
    rst_n,
    req_valid,
    req_ready,
    req_data,
    rsp_valid,
    rsp_data);
 input clk;
 input rst_n;
 input req_valid;
 output req_ready;
 input [11:0] req_data;
 output rsp_valid;
 output [2:0] rsp_data;

 TIEHIx1_ASAP7_75t_R tie_ready (.H(req_ready));

endmodule
