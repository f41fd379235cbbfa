module tce_slot_proof #(
  parameter int LIMIT = 32,
  parameter bit LASSO = 1'b0
) (
  input logic                  clk,
  input logic                  rst,
  input logic [3:0][3:0]       queue_valid,
  input logic [3:0][3:0]       queue_response,
  input logic [3:0][3:0][69:0] queue_data,
  input logic [3:0][1:0]       order_bank,
  input logic [3:0]            order_valid,
  input logic [3:0][3:0]       bank_pending,
  input logic [3:0][3:0]       queue_blocking,
  input logic [3:0]            fire_pending,
  input logic [3:0]            bank_hold,
  input logic [1:0]            watch_port,
  input logic [1:0]            watch_bank,
  input logic                  mark
);

  logic [3:0][3:0]  grant;
  logic [3:0]       bank_wake;
  logic [3:0]       bank_op_valid;
  logic [3:0][71:0] bank_op_data;
  logic             active;

  // queue_data, bank_pending and fire_pending reach only the crossbar and
  // the wake outputs, so they stay free
  tce_slot_arbiter dut (.*);

  // reset in the first cycle only
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    assume (rst == first);
  end

  // ingress behaviour
  logic [3:0][3:0] head_held;
  logic [3:0][3:0] head_response;
  logic [3:0][3:0] blocking_held;
  logic [3:0]      order_held;
  logic [3:0][1:0] order_held_bank;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      for (int b = 0; b < 4; b++) begin
        head_held[p][b]     <= !rst && queue_valid[p][b] && !grant[p][b];
        head_response[p][b] <= queue_response[p][b];
        blocking_held[p][b] <= !rst && queue_blocking[p][b] && !grant[p][b];
      end
      order_held[p]      <= !rst && order_valid[p] && !(|(grant[p] & queue_response[p]));
      order_held_bank[p] <= order_bank[p];
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int b = 0; b < 4; b++) begin
        // the count of a queue falls only on a grant, and its first entry is
        // written only while the queue is empty or in a grant cycle
        if (head_held[p][b]) begin
          assume (queue_valid[p][b] && queue_response[p][b] == head_response[p][b]);
        end

        // blocking means two entries, or one and a push, and the count never
        // exceeds two
        if (queue_blocking[p][b]) begin
          assume (queue_valid[p][b]);
        end
        if (blocking_held[p][b]) begin
          assume (queue_blocking[p][b]);
        end
      end

      // the first entry of the order list moves only on a pop, which is a
      // grant of a response-bearing head, or on a push into an empty list
      if (order_held[p]) begin
        assume (order_valid[p] && order_bank[p] == order_held_bank[p]);
      end

      // the op that the first entry names sits in that bank's queue
      if (order_valid[p]) begin
        assume (queue_valid[p][order_bank[p]]);
      end
    end
  end

  // watched head, chosen freely in the reset cycle
  logic [1:0] port;
  logic [1:0] bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      port <= watch_port;
      bank <= watch_bank;
    end
  end

  // eligible, with the bank's hold low in this cycle and the one before
  logic [3:0] hold_last;
  logic       eligible;
  logic       granted;

  always_ff @(posedge clk) begin
    hold_last <= rst ? 4'b0000 : bank_hold;
  end

  assign eligible = queue_valid[port][bank] && !bank_op_valid[bank] && !bank_hold[bank] && !hold_last[bank]
                    && (!queue_response[port][bank] || (order_valid[port] && order_bank[port] == bank));
  assign granted  = grant[port][bank];

  // Eligible cycles without a grant since the last grant. The count stops at
  // its top value so that it cannot wrap in the induction step.
  logic [$clog2(LIMIT + 2)-1:0] waited;

  always_ff @(posedge clk) begin
    if (rst || granted) begin
      waited <= '0;
    end else if (eligible && !(&waited)) begin
      waited <= waited + 1'b1;
    end
  end

  if (!LASSO) begin : g_bound
    always_comb begin
      if (!first) begin
        wait_bound: assert (waited <= LIMIT);
      end
    end

    // strengthening invariants
    always_comb begin
      if (!first) begin
        hold_copy: assert (hold_last == dut.hold_last);
        watched_losses: assert (dut.losses[port][bank] == (waited >= 7 ? 3'd7 : 3'(waited)));
      end
    end

    for (genvar b = 0; b < 4; b++) begin : g_bank
      always_comb begin
        if (!first) begin
          open_before_op: assert (!bank_op_valid[b] || !hold_last[b]);
        end
      end

      // a head with losses has been there since the cycle before
      for (genvar p = 0; p < 4; p++) begin : g_port
        always_comb begin
          if (!first) begin
            losses_kept: assert (dut.losses[p][b] == 3'd0 || head_held[p][b]);
          end
        end
      end
    end
  end else begin : g_lasso
    // A return to the state of the marked cycle, with the head eligible and
    // never granted in between, repeats without end, because the arbiter and
    // every assumption depend on that state and the inputs only.
    logic [135:0] state;
    logic [135:0] marked_state;
    logic         marked;
    logic         seen_eligible;
    logic         seen_grant;

    assign state = {dut.bank_pointer, dut.port_pointer, dut.losses, bank_op_valid, hold_last,
                    head_held, head_response, blocking_held, order_held, order_held_bank, port, bank};

    always_ff @(posedge clk) begin
      if (rst) begin
        marked        <= 1'b0;
        seen_eligible <= 1'b0;
        seen_grant    <= 1'b0;
      end else if (!marked && mark) begin
        marked        <= 1'b1;
        marked_state  <= state;
        seen_eligible <= eligible;
        seen_grant    <= granted;
      end else if (marked) begin
        seen_eligible <= seen_eligible || eligible;
        seen_grant    <= seen_grant || granted;
      end
    end

    always_comb begin
      if (!first) begin
        starved: cover (marked && state == marked_state && seen_eligible && !seen_grant);
      end
    end
  end

endmodule
