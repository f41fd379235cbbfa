bind tce_slot_arbiter tce_slot_wait_probe #(.LIMIT(2)) tight_wait_probe (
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
