module vt_leaf (a, y);
 input a;
 output y;
 wire n1;

 INVx1_ASAP7_75t_SL u_first (.A(a), .Y(n1));
 BUFx2_ASAP7_75t_SL u_second (.A(n1), .Y(y));
 TAPCELL_ASAP7_75t_R u_tap ();
endmodule

module vt_heavy (clk, a, b, y, z);
 input clk;
 input a;
 input b;
 output y;
 output z;
 wire n1;
 wire n2;
 wire n3;

 vt_leaf u_leaf0 (.a(a), .y(n1));
 vt_leaf u_leaf1 (.a(b), .y(n2));
 NAND2xp33_ASAP7_75t_R u_nand (.A(n1), .B(n2), .Y(n3));
 DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(n3), .QN(y));
 INVx1_ASAP7_75t_R u_inverter (.A(n3), .Y(z));
 FILLER_ASAP7_75t_R u_fill0 ();
 FILLER_ASAP7_75t_R u_fill1 ();
 FILLERxp5_ASAP7_75t_R u_fill2 ();
 DECAPx2_ASAP7_75t_R u_decap0 ();
 DECAPx2_ASAP7_75t_R u_decap1 ();
 TAPCELL_ASAP7_75t_R u_tap ();
endmodule
