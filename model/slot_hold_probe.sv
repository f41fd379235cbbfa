module tce_hold_probe (
  input logic       clk,
  input longint     cycle,
  input logic [3:0] hold
);
  always @(negedge clk) begin
    if (hold != 4'b0000) begin
      $display("%0d: hold %b", cycle, hold);
    end
  end
endmodule

bind tce_tb tce_hold_probe hold_probe (
  .clk   (clk),
  .cycle (cycle),
  .hold  (dut.u_spine.bank_hold)
);
