module bank_port_driver (
  input  logic        clk,
  input  logic        enable,
  input  logic        init_done,
  input  logic        hold,
  input  logic        fire_valid,
  output logic        wake,
  output logic        op_valid,
  output logic [71:0] op_data,
  output logic        fire_credit,
  output int          operations,
  output int          appends,
  output int          fires
);

  int unsigned counter_base;
  int unsigned counter_spread;
  int unsigned operation_percent;
  int unsigned credit_percent;
  int unsigned threshold_limit;
  int          outstanding;
  int          credit_stall;

  initial begin
    wake           = 1'b0;
    op_valid       = 1'b0;
    op_data        = '0;
    fire_credit    = 1'b0;
    operations     = 0;
    appends        = 0;
    fires          = 0;
    outstanding    = 0;
    credit_stall   = 0;
    counter_base   = $urandom_range(0, 511);
    counter_spread = $urandom_range(2, 24);
    operation_percent = $urandom_range(20, 50);
    credit_percent    = $urandom_range(15, 90);
    threshold_limit   = $urandom_range(200, 3000);
  end

  function automatic logic [71:0] operation();
    logic [1:0]  opcode;
    logic [8:0]  index;
    logic [39:0] operand;
    int unsigned pick;
    pick  = $urandom_range(0, 99);
    index = 9'(counter_base + $urandom_range(0, counter_spread - 1));
    if (pick < 45) begin
      opcode  = 2'd3;
      operand = 40'($urandom_range(0, threshold_limit));
    end else if (pick < 75) begin
      opcode  = 2'd0;
      operand = 40'($urandom_range(0, 40));
    end else if (pick < 92) begin
      opcode  = 2'd1;
      operand = 40'($urandom_range(0, 40));
    end else begin
      opcode  = 2'd2;
      operand = $urandom_range(0, 3) == 0 ? 40'd0 : 40'($urandom_range(0, threshold_limit));
    end
    return {opcode, index, 2'($urandom), operand, 12'($urandom), 7'($urandom)};
  endfunction

  // Values read here are those of the cycle that ends at this edge, so the
  // hold, wake and spacing rules of the partition ports are met for the
  // cycle that starts.
  always @(posedge clk) begin
    logic        send;
    logic        credit;
    logic [71:0] word;

    if (fire_valid) begin
      outstanding++;
      fires++;
    end

    send = enable && init_done && wake && !op_valid && !hold
        && $urandom_range(0, 99) < operation_percent;
    op_valid <= send;
    if (send) begin
      word = operation();
      op_data <= word;
      operations++;
      if (word[71:70] == 2'd3) appends++;
    end

    if (credit_stall > 0) begin
      credit_stall--;
    end else if ($urandom_range(0, 999) == 0) begin
      credit_stall = $urandom_range(50, 600);
    end
    credit = wake && !fire_credit && outstanding > 0 && credit_stall == 0
          && $urandom_range(0, 99) < credit_percent;
    fire_credit <= credit;
    if (credit) outstanding--;

    wake <= (enable || outstanding > 0) && $urandom_range(0, 9) != 0;
  end

endmodule
