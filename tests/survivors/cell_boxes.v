(* blackbox *)
module fakeram_256x128 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output [127:0] rd_out;
  input  [7:0]   addr_in;
  input          we_in;
  input  [127:0] wd_in;
  input          clk;
  input          ce_in;
endmodule

(* blackbox *)
module fakeram_256x64 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output [63:0] rd_out;
  input  [7:0]  addr_in;
  input         we_in;
  input  [63:0] wd_in;
  input         clk;
  input         ce_in;
endmodule

(* blackbox *)
module AO22x1_ASAP7_75t_R (Y, A1, A2, B1, B2);
  output Y;
  input  A1, A2, B1, B2;
endmodule

(* blackbox *)
module ICGx1_ASAP7_75t_R (GCLK, CLK, ENA, SE);
  output GCLK;
  input  CLK, ENA, SE;
endmodule
