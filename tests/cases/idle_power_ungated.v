module idle_ungated (clk, d, q);
 input clk;
 input d;
 output [3:0] q;
 wire clock_buffered;
 wire [3:0] stage;

 BUFx4_ASAP7_75t_R u_clock_buffer (.A(clk), .Y(clock_buffered));
 DFFHQNx1_ASAP7_75t_R u_stage0 (.CLK(clock_buffered), .D(d), .QN(stage[0]));
 DFFHQNx1_ASAP7_75t_R u_stage1 (.CLK(clock_buffered), .D(stage[0]), .QN(stage[1]));
 DFFHQNx1_ASAP7_75t_R u_stage2 (.CLK(clock_buffered), .D(stage[1]), .QN(stage[2]));
 DFFHQNx1_ASAP7_75t_R u_stage3 (.CLK(clock_buffered), .D(stage[2]), .QN(stage[3]));
 INVx1_ASAP7_75t_R u_output0 (.A(stage[0]), .Y(q[0]));
 INVx1_ASAP7_75t_R u_output1 (.A(stage[1]), .Y(q[1]));
 INVx1_ASAP7_75t_R u_output2 (.A(stage[2]), .Y(q[2]));
 INVx1_ASAP7_75t_R u_output3 (.A(stage[3]), .Y(q[3]));
endmodule
