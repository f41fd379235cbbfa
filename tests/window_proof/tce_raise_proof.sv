module tce_raise_proof #(
  parameter int SLOT       = 3,
  parameter int HOLD_DELAY = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [2:0]  scan_in,
  input  logic        wake,
  input  logic        op_valid,
  input  logic [71:0] op_data,
  input  logic        fire_credit,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data
);

  logic [2:0]  scan_out;
  logic        hold;
  logic        init_done;
  logic        rsp_valid;
  logic [1:0]  rsp_port;
  logic [47:0] rsp_data;
  logic        fire_valid;
  logic [21:0] fire_data;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;

  tce_bank u_bank (.*);

  // Reset for the first two cycles. The first opens the root clock gate and
  // the second resets the gated flops.
  logic [1:0] cycles = 2'd0;
  logic       first;

  always_ff @(posedge clk) begin
    if (first) begin
      cycles <= cycles + 2'd1;
    end
  end

  assign first = cycles != 2'd2;

  always_comb begin
    if (first) begin
      assume (!rst_n);
    end
  end

  // port rules (Esashi-TCE interface, section Partition ports). HOLD_DELAY is
  // the first cycle after a cycle with hold high in which op_valid must be
  // low, 1 by the rule.
  logic       op_before;
  logic [2:0] hold_history;
  logic       hold_before;
  logic       wake_before;
  logic       reset_before;

  always_ff @(posedge clk) begin
    reset_before <= !rst_n;
    op_before    <= op_valid;
    hold_history <= {hold_history[1:0], hold};
    wake_before  <= wake;
  end

  assign hold_before = hold_history[0];

  always_comb begin
    if (!first) begin
      never_twice: assume (!(op_valid && op_before));
      if (hold_history[HOLD_DELAY-1]) begin
        held_off: assume (!op_valid);
      end
      if (op_valid) begin
        woken: assume (wake_before);
      end
    end
  end

  // port operations from the intake to the result stage
  logic intake_valid;
  logic read_valid;
  logic correct_valid;
  logic update_valid;
  logic result_valid;

  assign intake_valid  = u_bank.u_intake.intake_valid;
  assign read_valid    = u_bank.u_counter_loop.read_valid;
  assign correct_valid = u_bank.u_counter_loop.correct_valid;
  assign update_valid  = u_bank.u_counter_loop.update_valid;
  assign result_valid  = u_bank.u_counter_loop.result_valid;

  logic [2:0] port_stages;

  assign port_stages = 3'(intake_valid && !u_bank.u_intake.intake_op.kind[2])
                     + 3'(read_valid && !u_bank.u_counter_loop.read_op.kind[2])
                     + 3'(correct_valid && !u_bank.u_counter_loop.correct_op.kind[2])
                     + 3'(update_valid && !u_bank.u_counter_loop.update_op.kind[2])
                     + 3'(result_valid && !u_bank.u_counter_loop.result_op.kind[2]);

  // list manager items
  logic [3:0] item_valid;
  logic [2:0] items;
  logic [3:0] budget;

  assign item_valid = u_bank.u_list_manager.item_valid;
  assign items      = 3'($countones(item_valid));
  assign budget     = 4'(items) + 4'(port_stages);

  // the bank with its clock gate closed
  logic        loop_idle;
  logic        bank_idle;
  logic        closed_before;
  logic [56:0] sequencer_state;
  logic [56:0] sequencer_before;

  assign sequencer_state = {u_bank.u_list_manager.state, u_bank.u_list_manager.episode,
                            u_bank.u_list_manager.injected, u_bank.u_list_manager.captured,
                            u_bank.u_list_manager.known_valid, u_bank.u_list_manager.item_valid,
                            u_bank.u_list_manager.push_valid, u_bank.u_list_manager.reserved,
                            u_bank.u_list_manager.free_count, u_bank.u_list_manager.free_head,
                            u_bank.u_list_manager.allocation_stopped, u_bank.u_list_manager.skip_pop_pass,
                            u_bank.init_done, u_bank.sweep_active, u_bank.sweep_address};

  always_ff @(posedge clk) begin
    closed_before    <= !u_bank.core_rst && !u_bank.clock_enable;
    sequencer_before <= sequencer_state;
  end

  assign loop_idle = !intake_valid && !u_bank.u_counter_loop.busy && !u_bank.window_busy
                  && !u_bank.list_busy && !u_bank.u_list_manager.injected;
  assign bank_idle = loop_idle && !u_bank.hold && !u_bank.hold_seen && !u_bank.sweep_active;

  // the raise of one item
  always_comb begin
    if (!first) begin
      raise_never: assert (!u_bank.u_list_manager.g_item[SLOT].raise);
    end
  end

  // strengthening
  always_comb begin
    if (!first && !reset_before) begin
      items_packed: assert (item_valid inside {4'b0000, 4'b0001, 4'b0011, 4'b0111, 4'b1111});

      // Only a port operation leaving the result stage adds an item, so the
      // sum grows only when an operation arrives. Hold rises in the cycle
      // after an item is added, and then at most one more arrives.
      items_budget: assert (budget <= 4'd4);
      if (!hold_before) begin
        items_open: assert (budget <= 4'd3);
      end

      intake_apart: assert (!(intake_valid && read_valid));
      read_apart: assert (!(read_valid && correct_valid));
      correct_apart: assert (!(correct_valid && update_valid));
      update_apart: assert (!(update_valid && result_valid));

      if (!u_bank.clock_enable) begin
        gate_closed_idle: assert (bank_idle && !op_valid);
      end
      if (closed_before) begin
        gate_closed_kept: assert (loop_idle && sequencer_state == sequencer_before);
      end
    end
  end

endmodule
