module tce_window_proof_respin
  import tce_bank_pkg::*;
#(
  parameter int LIMIT = 3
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

  localparam int DEPTH     = u_bank.HAZARD_DEPTH;
  localparam int ID_WIDTH  = $clog2(DEPTH);
  localparam int ITEM_BITS = $bits(list_item_t);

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

  // Reset for the first two cycles, far fewer than the 34 that the Esashi-TCE
  // interface asks for (section Clocks and resets). The first opens the root
  // clock gate and the second resets the gated flops.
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

  // port rules (Esashi-TCE interface, section Partition ports)
  logic op_before;
  logic hold_before;
  logic wake_before;
  logic reset_before;

  always_ff @(posedge clk) begin
    reset_before <= !rst_n;
    op_before    <= op_valid;
    hold_before  <= hold;
    wake_before  <= wake;
  end

  always_comb begin
    if (!first) begin
      never_twice: assume (!(op_valid && op_before));
      if (hold_before) begin
        held_off: assume (!op_valid);
      end
      if (op_valid) begin
        woken: assume (wake_before);
      end
    end
  end

  // operations between the lookup and the landed write
  logic read_valid;
  logic correct_valid;
  logic update_valid;
  logic result_valid;
  logic write_valid;
  logic write_done;
  logic intake_valid;

  assign intake_valid  = u_bank.u_intake.intake_valid;
  assign read_valid    = u_bank.u_counter_loop.read_valid;
  assign correct_valid = u_bank.u_counter_loop.correct_valid;
  assign update_valid  = u_bank.u_counter_loop.update_valid;
  assign result_valid  = u_bank.u_counter_loop.result_valid;
  assign write_valid   = u_bank.u_counter_loop.write_valid;
  assign write_done    = u_bank.u_counter_loop.write_done;

  logic [2:0] stages_valid;
  logic [5:0] pending_total;

  assign stages_valid = 3'(read_valid) + 3'(correct_valid) + 3'(update_valid) + 3'(result_valid)
                      + 3'(write_valid);

  always_comb begin
    pending_total = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      pending_total = pending_total + 6'(u_bank.u_intake.entry_pending[entry]);
    end
  end

  function automatic logic [2:0] in_flight(input int entry);
    return 3'(read_valid && u_bank.u_counter_loop.read_id == ID_WIDTH'(entry))
         + 3'(correct_valid && u_bank.u_counter_loop.correct_id == ID_WIDTH'(entry))
         + 3'(update_valid && u_bank.u_counter_loop.update_id == ID_WIDTH'(entry))
         + 3'(result_valid && u_bank.u_counter_loop.result_id == ID_WIDTH'(entry))
         + 3'(write_valid && u_bank.u_counter_loop.write_id == ID_WIDTH'(entry));
  endfunction

  // a write that waited a cycle for its macro
  logic write_late;

  always_ff @(posedge clk) begin
    write_late <= !u_bank.core_rst && write_valid && !write_done;
  end

  // head and pop operations of the list manager
  logic internal_valid;
  logic internal_before;

  assign internal_valid = u_bank.internal_valid;

  always_ff @(posedge clk) begin
    internal_before <= internal_valid;
  end

  // the bank with its clock gate closed
  logic                            loop_idle;
  logic                            bank_idle;
  logic                            closed_before;
  logic [ITEM_DEPTH*ITEM_BITS-1:0] items_state;
  logic [ITEM_DEPTH*ITEM_BITS-1:0] items_before;
  logic [115:0]                    list_state;
  logic [115:0]                    list_before;

  always_comb begin
    for (int item = 0; item < ITEM_DEPTH; item++) begin
      items_state[item*ITEM_BITS +: ITEM_BITS] = u_bank.u_list_manager.items[item];
    end
  end

  assign list_state = {u_bank.u_list_manager.item_valid, u_bank.u_list_manager.state,
                       u_bank.u_list_manager.captured, u_bank.u_list_manager.awaited_kind,
                       u_bank.u_list_manager.skip_pop_pass, u_bank.u_list_manager.fire_reserved,
                       u_bank.u_list_manager.head_insert, u_bank.u_list_manager.access_waits,
                       u_bank.u_list_manager.work_poisoned, u_bank.u_list_manager.work_head_valid,
                       u_bank.u_list_manager.work_pointer, u_bank.u_list_manager.work_threshold,
                       u_bank.u_list_manager.push_valid, u_bank.u_list_manager.reserved,
                       u_bank.u_list_manager.free_count, u_bank.u_list_manager.free_head,
                       u_bank.u_list_manager.free_next_valid, u_bank.u_list_manager.allocation_stopped,
                       u_bank.init_done, u_bank.sweep_active, u_bank.sweep_address};

  always_ff @(posedge clk) begin
    closed_before <= !u_bank.core_rst && !u_bank.clock_enable;
    items_before  <= items_state;
    list_before   <= list_state;
  end

  assign loop_idle = !intake_valid && !u_bank.u_counter_loop.busy && !u_bank.window_busy
                  && !u_bank.list_busy;
  assign bank_idle = loop_idle && !u_bank.hold && !u_bank.hold_seen && !u_bank.sweep_active;

  // the bound, and room for every lookup
  always_comb begin
    if (!first) begin
      window_bound: assert ($countones(u_bank.u_intake.entry_valid) <= LIMIT);
      if (intake_valid && !u_bank.core_rst) begin
        window_room: assert (u_bank.u_intake.lookup_hit || u_bank.u_intake.free_found);
      end
    end
  end

  // strengthening
  always_comb begin
    if (!first && !reset_before) begin
      intake_apart: assert (!(intake_valid && read_valid));
      read_apart: assert (!(read_valid && correct_valid));
      correct_apart: assert (!(correct_valid && update_valid));
      update_apart: assert (!(update_valid && result_valid));
      if (write_late) begin
        late_once: assert (read_valid && !intake_valid);
      end
      if (write_valid && result_valid) begin
        result_behind: assert (write_late);
      end

      // An operation of the list manager takes a cycle whose neighbours hold
      // no operation from the spine, which leaves the intake at most every
      // other cycle.
      intake_source: assert (intake_valid == (op_before || internal_before));
      if (internal_valid) begin
        internal_slot: assert (hold && hold_before && !intake_valid && !op_valid);
      end
      if (internal_before) begin
        internal_held: assert (hold_before && !op_before);
      end
      hold_seen_before: assert (u_bank.hold_seen == hold_before);

      pending_sum: assert (32'(pending_total) == 32'(stages_valid));
      stages_limit: assert (stages_valid <= 3'd3);

      // A closed gate holds the bank, while this model clocks it in every
      // cycle. The two agree because the bank is idle, with no operation
      // arriving, whenever the gate is closed. The free fire queue count can
      // raise hold after such a cycle here, so hold is left out of the check.
      if (!u_bank.clock_enable) begin
        gate_closed_idle: assert (bank_idle && !op_valid);
      end
      if (closed_before) begin
        gate_closed_kept: assert (loop_idle && items_state == items_before && list_state == list_before);
      end
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    always_comb begin
      if (!first) begin
        pending_count: assert (u_bank.u_intake.entry_pending[entry] == in_flight(entry));
      end
    end

    for (genvar other = entry + 1; other < DEPTH; other++) begin : g_other
      always_comb begin
        if (!first && u_bank.u_intake.entry_valid[entry] && u_bank.u_intake.entry_valid[other]) begin
          index_distinct: assert (u_bank.u_intake.entry_index[entry] != u_bank.u_intake.entry_index[other]);
        end
      end
    end
  end

endmodule
