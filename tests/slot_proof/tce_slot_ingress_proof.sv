module tce_slot_ingress_proof #(
  parameter bit BAD = 1'b0
) (
  input logic             clk,
  input logic             rst,
  input logic             pin_rst_n,
  input logic             enable,
  input logic [3:0]       request_valid,
  input logic [3:0][71:0] request_data,
  input logic [3:0]       fire_pending,
  input logic [3:0]       bank_hold
);

  logic [3:0]            request_ready;
  logic [3:0][3:0]       queue_valid;
  logic [3:0][3:0]       queue_response;
  logic [3:0][3:0][69:0] queue_data;
  logic [3:0][1:0]       order_bank;
  logic [3:0]            order_valid;
  logic [3:0][3:0]       bank_pending;
  logic [3:0][3:0]       queue_blocking;
  logic [3:0][3:0]       grant;
  logic [3:0]            port_active;
  logic [3:0]            bank_wake;
  logic [3:0]            bank_op_valid;
  logic [3:0][71:0]      bank_op_data;
  logic                  active;

  // reset in the first cycle, free after it
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (rst);
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_port
    tce_port_ingress u_ingress (
      .clk            (clk),
      .rst            (rst),
      .pin_rst_n      (pin_rst_n),
      .enable         (enable),
      .request_valid  (request_valid[p]),
      .request_data   (request_data[p]),
      .request_ready  (request_ready[p]),
      .grant          (grant[p]),
      .queue_valid    (queue_valid[p]),
      .queue_response (queue_response[p]),
      .queue_data     (queue_data[p]),
      .order_bank     (order_bank[p]),
      .order_valid    (order_valid[p]),
      .bank_pending   (bank_pending[p]),
      .queue_blocking (queue_blocking[p]),
      .active         (port_active[p])
    );
  end

  tce_slot_arbiter u_arbiter (.*);

  // terms of the cycle before, as the wait proof keeps them
  logic [3:0][3:0] head_held;
  logic [3:0][3:0] head_response;
  logic [3:0][3:0] blocking_held;
  logic [3:0]      order_held;
  logic [3:0][1:0] order_held_bank;
  logic [3:0][3:0] room_before;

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

  for (genvar p = 0; p < 4; p++) begin : g_room
    always_ff @(posedge clk) begin
      room_before[p] <= rst ? 4'b1111 : g_port[p].u_ingress.room;
    end
  end

  // response-bearing ops that a port's queues hold for one bank
  function automatic int queued(input logic [1:0] count, input logic [69:0] head, input logic [69:0] second);
    return (count >= 2'd1 && head[69:68] != 2'd0 ? 1 : 0) + (count == 2'd2 && second[69:68] != 2'd0 ? 1 : 0);
  endfunction

  // order entries that name one bank
  function automatic int listed(input logic [7:0][1:0] entry, input logic [3:0] count, input int bank);
    int total;
    total = 0;
    for (int i = 0; i < 8; i++) begin
      if (i < int'(count) && entry[i] == 2'(bank)) begin
        total++;
      end
    end
    return total;
  endfunction

  for (genvar p = 0; p < 4; p++) begin : g_check
    for (genvar b = 0; b < 4; b++) begin : g_bank
      always_comb begin
        if (!first) begin
          // the wait proof's assumptions
          if (head_held[p][b]) begin
            head_kept: assert (queue_valid[p][b] && queue_response[p][b] == head_response[p][b]);
          end
          if (queue_blocking[p][b]) begin
            blocking_queued: assert (queue_valid[p][b]);
          end
          if (blocking_held[p][b]) begin
            blocking_kept: assert (queue_blocking[p][b]);
          end

          // urgency equals the room of the cycle before, so a registered form would change nothing
          blocking_registered: assert (queue_blocking[p][b] == !room_before[p][b]);

          // strengthening
          count_limit: assert (32'(g_port[p].u_ingress.count[b]) + 32'(g_port[p].u_ingress.push[b]) <= 2);
          if (g_port[p].u_ingress.ready) begin
            ready_room: assert (32'(g_port[p].u_ingress.count[b]) + 32'(g_port[p].u_ingress.push[b]) <= 1);
          end
          order_listed: assert (listed(g_port[p].u_ingress.order_entry, g_port[p].u_ingress.order_count, b)
                                == queued(g_port[p].u_ingress.count[b], queue_data[p][b],
                                          g_port[p].u_ingress.second_entry[b]));
        end
      end
    end

    always_comb begin
      if (!first) begin
        if (order_held[p]) begin
          order_kept: assert (order_valid[p] && order_bank[p] == order_held_bank[p]);
        end
        if (order_valid[p]) begin
          order_queued: assert (queue_valid[p][order_bank[p]]);
        end
        order_limit: assert (g_port[p].u_ingress.order_count <= 4'd8);
        one_bank: assert ($countones(grant[p]) <= 1);
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_grant
    always_comb begin
      if (!first) begin
        one_port: assert ($countones({grant[0][b], grant[1][b], grant[2][b], grant[3][b]}) <= 1);
        not_held: assert (!bank_hold[b] || !(|{grant[0][b], grant[1][b], grant[2][b], grant[3][b]}));
        not_busy: assert (!bank_op_valid[b] || !(|{grant[0][b], grant[1][b], grant[2][b], grant[3][b]}));
      end
    end
  end

  // a claim that the ingress breaks, so that the check is seen to fail
  if (BAD) begin : g_bad
    always_comb begin
      if (!first) begin
        never_two: assert (g_port[0].u_ingress.count[0] != 2'd2);
      end
    end
  end

endmodule
