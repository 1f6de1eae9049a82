// ------------------------------------------------------------------
// pin_order_sorted.v  Small netlist with ports sorted by name
// ------------------------------------------------------------------
module pin_case (clk,
    req_ready,
    req_valid,
    rsp_valid,
    rst_n,
    req_data,
    rsp_data);
 input clk;
 output req_ready;
 input req_valid;
 output rsp_valid;
 input rst_n;
 input [11:0] req_data;
 output [2:0] rsp_data;

 TIEHIx1_ASAP7_75t_R tie_ready (.H(req_ready));

endmodule
