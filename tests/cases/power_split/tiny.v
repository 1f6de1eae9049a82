// ------------------------------------------------------------------
// tiny.v  Two clock gates, an ungated unit, a macro and a hold buffer
// ------------------------------------------------------------------
module tiny (clk, en, d, q);
 input clk;
 input en;
 input [1:0] d;
 output q;
 wire root_clk;
 wire rtl_clk;
 wire gated_clk;
 wire leaf_clk;
 wire zero;
 wire held;
 wire enable;
 wire engine_d;
 wire shared;
 wire address;
 wire read_0;
 wire read_1;
 wire engine_q;
 wire spare_q;
 wire tick_q;
 TIELOx1_ASAP7_75t_R tie (.L(zero));
 BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(root_clk));
 ICGx1_ASAP7_75t_R \u_clock_control.g_gate[0].u_gate.u_cell  (.CLK(root_clk),
    .ENA(en),
    .SE(zero),
    .GCLK(rtl_clk));
 ICGx1_ASAP7_75t_R \clockgate$_1  (.CLK(rtl_clk),
    .ENA(enable),
    .SE(zero),
    .GCLK(gated_clk));
 BUFx4_ASAP7_75t_R clkbuf_leaf_1_clk (.A(gated_clk),
    .Y(leaf_clk));
 DFFHQNx1_ASAP7_75t_R \g_bank[0].u_engine.state[0]$_DFF_P_  (.CLK(leaf_clk),
    .D(engine_d),
    .QN(engine_q));
 DFFHQNx1_ASAP7_75t_R \g_bank[0].u_engine.state[1]$_DFF_P_  (.CLK(leaf_clk),
    .D(shared),
    .QN(spare_q));
 DFFHQNx1_ASAP7_75t_R \u_tick.now[0]$_DFF_P_  (.CLK(root_clk),
    .D(shared),
    .QN(tick_q));
 fakeram_256x64 \g_bank[0].u_engine.u_sram.u_macro  (.clk(rtl_clk),
    .addr_in({zero,
    address}),
    .rd_out({read_1,
    read_0}));
 BUFx2_ASAP7_75t_R hold1 (.A(d[0]),
    .Y(held));
 AND2x2_ASAP7_75t_R _001_ (.A(held),
    .B(read_0),
    .Y(engine_d));
 AND2x2_ASAP7_75t_R _002_ (.A(d[1]),
    .B(read_1),
    .Y(shared));
 INVx1_ASAP7_75t_R _003_ (.A(engine_q),
    .Y(address));
 INVx1_ASAP7_75t_R _004_ (.A(en),
    .Y(enable));
 INVx1_ASAP7_75t_R _005_ (.A(tick_q),
    .Y(q));
 TAPCELL_ASAP7_75t_R tap_0 ();
endmodule
