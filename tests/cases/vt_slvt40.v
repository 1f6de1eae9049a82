// ------------------------------------------------------------------
// vt_slvt40.v  Ten cells, four of them SLVT
// ------------------------------------------------------------------
module vt_case (a, y);
 input a;
 output y;
 wire n0;
 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;
 wire n7;
 wire n8;
 wire n9;
 INVx1_ASAP7_75t_R cell0 (.A(a), .Y(n0));
 INVx1_ASAP7_75t_R cell1 (.A(n0), .Y(n1));
 NAND2xp5_ASAP7_75t_R cell2 (.A(n1), .Y(n2));
 BUFx2_ASAP7_75t_L cell3 (.A(n2), .Y(n3));
 AND2x2_ASAP7_75t_R cell4 (.A(n3), .Y(n4));
 INVx1_ASAP7_75t_SL cell5 (.A(n4), .Y(n5));
 OR2x2_ASAP7_75t_SL cell6 (.A(n5), .Y(n6));
 INVx1_ASAP7_75t_SL cell7 (.A(n6), .Y(n7));
 BUFx2_ASAP7_75t_SL cell8 (.A(n7), .Y(n8));
 AO21x1_ASAP7_75t_L cell9 (.A(n8), .Y(n9));
 TAPCELL_ASAP7_75t_R tap0 ();
 assign y = n9;
endmodule
