package tce_slot_wait_pkg;

  int peak_wait       = 0;
  int held_with_heads = 0;

endpackage

module tce_slot_wait_probe #(
  parameter int LIMIT = 22
) (
  input logic                  clk,
  input logic                  rst,
  input logic [3:0][3:0]       queue_valid,
  input logic [3:0][3:0]       queue_response,
  input logic [3:0][1:0]       order_bank,
  input logic [3:0]            order_valid,
  input logic [3:0]            bank_hold,
  input logic [3:0]            bank_op_valid,
  input logic [3:0][3:0]       grant
);

  int  wait_count [4][4];
  bit  eligible;
  bit  reported [4][4];

  always @(posedge clk) begin
    if (rst) begin
      foreach (wait_count[p, b]) begin
        wait_count[p][b] = 0;
        reported[p][b]   = 1'b0;
      end
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (bank_hold[b] && |{queue_valid[0][b], queue_valid[1][b], queue_valid[2][b], queue_valid[3][b]}) begin
          tce_slot_wait_pkg::held_with_heads++;
        end
      end
      for (int p = 0; p < 4; p++) begin
        for (int b = 0; b < 4; b++) begin
          // the wait counts the cycles with the bank free and its hold low
          eligible = queue_valid[p][b] && !bank_hold[b] && !bank_op_valid[b]
                     && (!queue_response[p][b] || (order_valid[p] && order_bank[p] == 2'(b)));
          if (grant[p][b]) begin
            wait_count[p][b] = 0;
            reported[p][b]   = 1'b0;
          end else if (eligible) begin
            wait_count[p][b]++;
            if (wait_count[p][b] > tce_slot_wait_pkg::peak_wait) begin
              tce_slot_wait_pkg::peak_wait = wait_count[p][b];
            end
            if (wait_count[p][b] > LIMIT && !reported[p][b]) begin
              reported[p][b] = 1'b1;
              $error("SLOT WAIT port %0d bank %0d: head eligible and not granted in %0d cycles, limit %0d",
                     p, b, wait_count[p][b], LIMIT);
            end
          end
        end
      end
    end
  end

endmodule

module tce_slot_wait_report;

  final begin
    $display("FIGURE slot_wait_peak_cycles %0d", tce_slot_wait_pkg::peak_wait);
    $display("FIGURE slot_held_cycles_with_heads %0d", tce_slot_wait_pkg::held_with_heads);
  end

endmodule

bind tce_slot_arbiter tce_slot_wait_probe wait_probe (
  .clk            (clk),
  .rst            (rst),
  .queue_valid    (queue_valid),
  .queue_response (queue_response),
  .order_bank     (order_bank),
  .order_valid    (order_valid),
  .bank_hold      (bank_hold),
  .bank_op_valid  (bank_op_valid),
  .grant          (grant)
);

bind tce_tb tce_slot_wait_report wait_report ();
