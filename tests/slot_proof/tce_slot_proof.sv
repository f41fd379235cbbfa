module tce_slot_proof #(
  parameter int LIMIT = 22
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
  input logic [1:0]            watch_bank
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

  // eligible, with the bank's hold low and the bank free in this cycle
  logic       eligible;
  logic       granted;

  assign eligible = queue_valid[port][bank] && !bank_op_valid[bank] && !bank_hold[bank]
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

  begin : g_bound
    always_comb begin
      if (!first) begin
        wait_bound: assert (waited <= LIMIT);
      end
    end

    // Ranking of an aged head (port p, bank b): the steps of b's pointer to
    // p, and for each port from the pointer up to p, the banks that stand
    // ahead of b in that port's order. A bank picks an aged port no later
    // than p, and in each eligible cycle without a grant either the pointer
    // passes the picked port or the picked port takes a bank that stood ahead
    // of b, which then goes behind it. Nothing else moves the pointer or puts
    // a bank ahead of b, so the ranking falls in every eligible cycle without
    // a grant and never rises, and the wait of an aged head stays within the
    // age of 7 and the largest ranking, 3 + 4 * 3 = 15.
    function automatic logic lru_ahead(input logic [5:0] order, input int x, input int y);
      logic bit_xy;
      if (x < y) begin
        bit_xy = order[x == 0 ? y - 1 : (x == 1 ? y + 1 : 5)];
      end else begin
        bit_xy = !order[y == 0 ? x - 1 : (y == 1 ? x + 1 : 5)];
      end
      return bit_xy;
    endfunction

    logic [1:0] steps;
    logic [4:0] ranking;

    always_comb begin
      logic [1:0] position;
      steps   = 2'(port - dut.bank_pointer[bank]);
      ranking = 5'(steps);
      for (int r = 0; r < 4; r++) begin
        position = 2'(2'(r) - dut.bank_pointer[bank]);
        if (position <= steps) begin
          for (int x = 0; x < 4; x++) begin
            if (x != int'(bank) && lru_ahead(dut.port_order[r], x, int'(bank))) begin
              ranking = ranking + 5'd1;
            end
          end
        end
      end
    end

    // strengthening invariants
    always_comb begin
      if (!first) begin
        watched_losses: assert (dut.losses[port][bank] == (waited >= 7 ? 3'd7 : 3'(waited)));
        watched_ranking: assert (dut.losses[port][bank] != 3'd7 || 32'(waited) + 32'(ranking) <= LIMIT);
        // a head with losses has been eligible, so its port's first entry
        // names its bank until it is granted
        watched_order: assert (dut.losses[port][bank] == 3'd0 || !head_response[port][bank]
                               || (order_held[port] && order_held_bank[port] == bank));
      end
    end

    // each port's order of banks has no cycle, so a port with offers
    // always finds the one that stands first
    for (genvar r = 0; r < 4; r++) begin : g_order
      for (genvar x = 0; x < 4; x++) begin : g_x
        for (genvar y = x + 1; y < 4; y++) begin : g_y
          for (genvar z = y + 1; z < 4; z++) begin : g_z
            always_comb begin
              if (!first) begin
                order_acyclic: assert (lru_ahead(dut.port_order[r], x, y) != lru_ahead(dut.port_order[r], y, z)
                                       || lru_ahead(dut.port_order[r], x, z) == lru_ahead(dut.port_order[r], x, y));
              end
            end
          end
        end
      end
    end

    for (genvar b = 0; b < 4; b++) begin : g_bank
      // a head with losses has been there since the cycle before
      for (genvar p = 0; p < 4; p++) begin : g_port
        always_comb begin
          if (!first) begin
            losses_kept: assert (dut.losses[p][b] == 3'd0 || head_held[p][b]);
          end
        end
      end
    end
  end

endmodule
