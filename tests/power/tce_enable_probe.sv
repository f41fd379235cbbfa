package tce_enable_probe_pkg;

  real window_start_ns = -1.0;
  real window_end_ns   = -1.0;
  int  partitions      = 0;

  typedef struct {
    string  group;
    int     bits;
    longint cycles;
    longint loads;
    longint changes;
    longint valids;
    bit     has_valid;
    bit     has_change;
  } copy_t;

  copy_t copies [$];

  function automatic int add_copies(string group, int bits, int count, bit has_valid, bit has_change);
    copy_t copy;
    int    first;
    first           = copies.size();
    copy.group      = group;
    copy.bits       = bits;
    copy.cycles     = 0;
    copy.loads      = 0;
    copy.changes    = 0;
    copy.valids     = 0;
    copy.has_valid  = has_valid;
    copy.has_change = has_change;
    for (int c = 0; c < count; c++) begin
      copies.push_back(copy);
      copy.bits = 0;
    end
    return first;
  endfunction

endpackage

// a group without a load enable ties load high
module tce_enable_count #(
  parameter string GROUP      = "",
  parameter int    WIDTH      = 1,
  parameter int    COPIES     = 1,
  parameter int    BITS       = WIDTH * COPIES,
  parameter bit    HAS_VALID  = 1'b0,
  parameter bit    HAS_CHANGE = 1'b1
) (
  input logic                         clk,
  input logic [COPIES-1:0]            load,
  input logic [COPIES-1:0]            valid,
  input logic [COPIES-1:0][WIDTH-1:0] value
);

  int                           first;
  logic [COPIES-1:0][WIDTH-1:0] previous;
  bit                           previous_in_window = 1'b0;

  initial begin
    first = tce_enable_probe_pkg::add_copies(GROUP, BITS, COPIES, HAS_VALID, HAS_CHANGE);
  end

  // The edge samples the values loaded at the edge before, so a change is
  // counted for that edge.
  always @(posedge clk) begin
    bit in_window;
    in_window = $realtime > tce_enable_probe_pkg::window_start_ns
             && $realtime < tce_enable_probe_pkg::window_end_ns;
    for (int c = 0; c < COPIES; c++) begin
      if (previous_in_window && value[c] !== previous[c]) begin
        tce_enable_probe_pkg::copies[first + c].changes++;
      end
      if (in_window) begin
        tce_enable_probe_pkg::copies[first + c].cycles++;
        if (load[c] !== 1'b0) begin
          tce_enable_probe_pkg::copies[first + c].loads++;
        end
        if (valid[c] === 1'b1) begin
          tce_enable_probe_pkg::copies[first + c].valids++;
        end
      end
    end
    previous           = value;
    previous_in_window = in_window;
  end

endmodule

module tce_bank_enable_probe
  import tce_bank_pkg::*;
#(
  parameter int DEPTH = 20,
  localparam int ID_WIDTH = $clog2(DEPTH),
  localparam int OP_BITS = $bits(bank_op_t),
  localparam int STATE_BITS = $bits(counter_state_t),
  localparam int ITEM_BITS = $bits(list_item_t),
  localparam int FIRE_BITS = $bits(fire_word_t)
) (
  input logic                clk,
  input logic                ring_clk,
  input logic                clock_enable,

  input logic                op_valid,
  input logic                internal_valid,
  input logic                intake_valid,
  input logic                lookup_hit,
  input logic [ID_WIDTH-1:0] lookup_id,
  input logic [ID_WIDTH-1:0] free_id,
  input logic                window_write_valid,
  input logic [ID_WIDTH-1:0] window_write_id,
  input logic                retire_valid,
  input logic [ID_WIDTH-1:0] retire_id,
  input logic [8:0]          entry_index [DEPTH],
  input counter_state_t      entry_state [DEPTH],
  input logic [2:0]          entry_pending [DEPTH],
  input bank_op_t            intake_op,

  input logic                read_valid,
  input logic                correct_valid,
  input logic                update_valid,
  input logic                result_valid,
  input logic                write_valid,
  input logic                rsp_valid,
  input logic [OP_BITS+ID_WIDTH:0]             read_stage,
  input logic [OP_BITS+ID_WIDTH+1:0]           correct_stage,
  input logic [127:0]                          sram_read_data,
  input logic [OP_BITS+ID_WIDTH+STATE_BITS-1:0] update_stage,
  input logic [OP_BITS+ID_WIDTH+STATE_BITS+FIRE_BITS+21:0] result_stage,
  input logic [ID_WIDTH+9:0] write_stage,
  input logic [127:0]        sram_write_data,
  input logic [49:0]         response_port,

  input list_item_t          items [ITEM_DEPTH],
  input logic                retire_item,
  input logic [ITEM_DEPTH-1:0] first_free,
  input logic                item_create_valid,
  input logic                item_raise_valid,
  input logic [ITEM_DEPTH-1:0] item_raise_select,
  input logic [39:0]         item_raise_value,

  input fire_word_t          storage [16],
  input logic                push_valid,
  input logic [4:0]          write_pointer,
  input logic                send,
  input logic                fire_valid,
  input logic [21:0]         fire_data,

  input logic                ring_in_valid,
  input logic [2:0]          ring_state,
  input logic [95:0]         ring_side,
  input logic                core_access_valid,
  input logic [34:0]         core_side,

  input logic [6:0]          counter_events,
  input logic [6:0][31:0]    counters,
  input logic [6:0]          counter_bits_low,

  input logic [12:0]         root_rest,
  input logic [208:0]        list_rest,
  input logic [12:0]         fire_queue_rest
);

  initial begin
    tce_enable_probe_pkg::partitions++;
  end

  // root clock gate, open at an edge when its latched enable is high
  tce_enable_count #(.GROUP("root_gate"), .BITS(0), .HAS_CHANGE(1'b0)) root_gate_count (
    .clk (clk), .load (clock_enable), .valid (1'b0), .value (1'b0)
  );

  // window entries
  logic [DEPTH-1:0]                 index_load;
  logic [DEPTH-1:0]                 state_load;
  logic [DEPTH-1:0]                 pending_step;
  logic [DEPTH-1:0][8:0]            index_value;
  logic [DEPTH-1:0][STATE_BITS-1:0] state_value;
  logic [DEPTH-1:0][2:0]            pending_value;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      index_load[e]    = intake_valid && !lookup_hit && free_id == ID_WIDTH'(e);
      state_load[e]    = window_write_valid && window_write_id == ID_WIDTH'(e);
      pending_step[e]  = (intake_valid && lookup_id == ID_WIDTH'(e)) || (retire_valid && retire_id == ID_WIDTH'(e));
      index_value[e]   = entry_index[e];
      state_value[e]   = entry_state[e];
      pending_value[e] = entry_pending[e];
    end
  end

  tce_enable_count #(.GROUP("entry_index"), .WIDTH(9), .COPIES(DEPTH)) entry_index_count (
    .clk (clk), .load (index_load), .valid ('0), .value (index_value)
  );

  tce_enable_count #(.GROUP("entry_state"), .WIDTH(STATE_BITS), .COPIES(DEPTH)) entry_state_count (
    .clk (clk), .load (state_load), .valid ('0), .value (state_value)
  );

  // the pending count has no enable, its valid is an increment or a retire
  tce_enable_count #(.GROUP("entry_pending"), .WIDTH(3), .COPIES(DEPTH), .HAS_VALID(1'b1)) entry_pending_count (
    .clk (clk), .load ('1), .valid (pending_step), .value (pending_value)
  );

  tce_enable_count #(.GROUP("intake_op"), .WIDTH(OP_BITS)) intake_op_count (
    .clk (clk), .load (op_valid || internal_valid), .valid (1'b0), .value (intake_op)
  );

  // counter loop stages
  tce_enable_count #(.GROUP("read_stage"), .WIDTH($bits(read_stage))) read_stage_count (
    .clk (clk), .load (intake_valid), .valid (1'b0), .value (read_stage)
  );

  tce_enable_count #(.GROUP("correct_stage"), .WIDTH($bits(correct_stage))) correct_stage_count (
    .clk (clk), .load (read_valid), .valid (1'b0), .value (correct_stage)
  );

  tce_enable_count #(.GROUP("sram_read_data"), .WIDTH(128)) sram_read_data_count (
    .clk (clk), .load (read_valid), .valid (1'b0), .value (sram_read_data)
  );

  tce_enable_count #(.GROUP("update_stage"), .WIDTH($bits(update_stage))) update_stage_count (
    .clk (clk), .load (correct_valid), .valid (1'b0), .value (update_stage)
  );

  tce_enable_count #(.GROUP("result_stage"), .WIDTH($bits(result_stage))) result_stage_count (
    .clk (clk), .load (update_valid), .valid (1'b0), .value (result_stage)
  );

  tce_enable_count #(.GROUP("write_stage"), .WIDTH($bits(write_stage))) write_stage_count (
    .clk (clk), .load (result_valid), .valid (1'b0), .value (write_stage)
  );

  tce_enable_count #(.GROUP("sram_write_data"), .WIDTH(128)) sram_write_data_count (
    .clk (clk), .load (result_valid), .valid (1'b0), .value (sram_write_data)
  );

  tce_enable_count #(.GROUP("response_port"), .WIDTH(50)) response_port_count (
    .clk (clk), .load (update_valid), .valid (1'b0), .value (response_port)
  );

  logic [7:0] valid_bits;

  assign valid_bits = {intake_valid, read_valid, correct_valid, update_valid, result_valid, write_valid,
                       rsp_valid, fire_valid};

  tce_enable_count #(.GROUP("valid_bits"), .COPIES(8)) valid_bits_count (
    .clk (clk), .load ('1), .valid ('0), .value (valid_bits)
  );

  // list manager items, which shift down as the oldest retires
  logic [ITEM_DEPTH-1:0]                item_load;
  logic [ITEM_DEPTH-1:0][ITEM_BITS-1:0] item_value;

  always_comb begin
    for (int slot = 0; slot < ITEM_DEPTH; slot++) begin
      if (retire_item) begin
        item_load[slot] = slot < ITEM_DEPTH - 1;
      end else begin
        item_load[slot] = (item_create_valid && first_free[slot])
                       || (item_raise_valid && item_raise_select[slot] && item_raise_value > items[slot].highest);
      end
      item_value[slot] = items[slot];
    end
  end

  tce_enable_count #(.GROUP("list_items"), .WIDTH(ITEM_BITS), .COPIES(ITEM_DEPTH)) list_items_count (
    .clk (clk), .load (item_load), .valid ('0), .value (item_value)
  );

  // fire queue
  logic [15:0]                storage_load;
  logic [15:0][FIRE_BITS-1:0] storage_value;

  always_comb begin
    for (int slot = 0; slot < 16; slot++) begin
      storage_load[slot]  = push_valid && write_pointer[3:0] == 4'(slot);
      storage_value[slot] = storage[slot];
    end
  end

  tce_enable_count #(.GROUP("fire_storage"), .WIDTH(FIRE_BITS), .COPIES(16)) fire_storage_count (
    .clk (clk), .load (storage_load), .valid ('0), .value (storage_value)
  );

  tce_enable_count #(.GROUP("fire_port"), .WIDTH(22)) fire_port_count (
    .clk (clk), .load (send), .valid (1'b0), .value (fire_data)
  );

  // Ring node, its frame side on the ring clock. The node loads only while a
  // frame arrives or is served.
  tce_enable_count #(.GROUP("ring_node"), .WIDTH(96)) ring_side_count (
    .clk (ring_clk), .load (ring_in_valid || ring_state != 3'd0), .valid (1'b0), .value (ring_side)
  );

  tce_enable_count #(.GROUP("ring_node"), .WIDTH(35)) core_side_count (
    .clk (clk), .load (core_access_valid), .valid (1'b0), .value (core_side)
  );

  // event counters, saturating
  tce_enable_count #(.GROUP("bank_registers"), .WIDTH(32), .COPIES(7), .BITS(128)) bank_registers_count (
    .clk (clk), .load (counter_events & counter_bits_low), .valid ('0), .value (counters)
  );

  // the rest, with no single enable
  tce_enable_count #(.GROUP("rest"), .WIDTH(13)) root_rest_count (
    .clk (clk), .load (1'b1), .valid (1'b0), .value (root_rest)
  );

  tce_enable_count #(.GROUP("rest"), .WIDTH(209)) list_rest_count (
    .clk (clk), .load (1'b1), .valid (1'b0), .value (list_rest)
  );

  tce_enable_count #(.GROUP("rest"), .WIDTH(13)) fire_queue_rest_count (
    .clk (clk), .load (1'b1), .valid (1'b0), .value (fire_queue_rest)
  );

endmodule

// enables of the spine's clock gates, and the loads of the port queues below them
module tce_spine_enable_probe (
  input logic                  clk,
  input logic                  core_rst,
  input logic [3:0]            port_active,
  input logic                  arbiter_active,
  input logic                  response_active,
  input logic                  registers_active,
  input logic [1:0]            fire_active,
  input logic [3:0]            accept,
  input logic [3:0][71:0]      port_data,
  input logic [3:0][3:0]       push,
  input logic [3:0][3:0]       grant,
  input logic [3:0][3:0][1:0]  count,
  input logic [3:0][3:0][1:0]  next_count,
  input logic [3:0][3:0][69:0] queue_data,
  input logic [3:0][3:0][69:0] second_entry
);

  logic [31:0]       queue_load;
  logic [31:0][69:0] queue_value;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int b = 0; b < 4; b++) begin
        queue_load[8 * p + 2 * b] = (push[p][b] && (count[p][b] == 2'd0 || (count[p][b] == 2'd1 && grant[p][b])))
                                 || (grant[p][b] && count[p][b] == 2'd2);
        queue_load[8 * p + 2 * b + 1]  = push[p][b] && next_count[p][b] == 2'd2;
        queue_value[8 * p + 2 * b]     = queue_data[p][b];
        queue_value[8 * p + 2 * b + 1] = second_entry[p][b];
      end
    end
  end

  tce_enable_count #(.GROUP("spine.port_queues"), .WIDTH(70), .COPIES(32)) port_queues_count (
    .clk (clk), .load (queue_load), .valid ('0), .value (queue_value)
  );

  tce_enable_count #(.GROUP("spine.port_registers"), .WIDTH(72), .COPIES(4)) port_registers_count (
    .clk (clk), .load (accept), .valid ('0), .value (port_data)
  );

  tce_enable_count #(.GROUP("spine.port_gate"), .COPIES(4), .BITS(0), .HAS_CHANGE(1'b0)) port_gate_count (
    .clk (clk), .load (port_active | {4{core_rst}}), .valid ('0), .value ('0)
  );

  tce_enable_count #(.GROUP("spine.arbiter_gate"), .BITS(0), .HAS_CHANGE(1'b0)) arbiter_gate_count (
    .clk (clk), .load (arbiter_active || core_rst), .valid (1'b0), .value (1'b0)
  );

  tce_enable_count #(.GROUP("spine.response_gate"), .BITS(0), .HAS_CHANGE(1'b0)) response_gate_count (
    .clk (clk), .load (response_active || registers_active || core_rst), .valid (1'b0), .value (1'b0)
  );

  tce_enable_count #(.GROUP("spine.fire_gate"), .COPIES(2), .BITS(0), .HAS_CHANGE(1'b0)) fire_gate_count (
    .clk (clk), .load (fire_active | {2{core_rst}}), .valid ('0), .value ('0)
  );

endmodule

module tce_enable_report;

  initial begin
    if (!$value$plusargs("duty_start_ns=%f", tce_enable_probe_pkg::window_start_ns)
        || !$value$plusargs("duty_end_ns=%f", tce_enable_probe_pkg::window_end_ns)) begin
      $error("DUTY FAIL: no window given (+duty_start_ns, +duty_end_ns)");
    end
  end

  function automatic string percent(longint count, longint cycles);
    return $sformatf("%0.2f", 100.0 * real'(count) / real'(cycles));
  endfunction

  final begin
    string  groups [$];
    int     bits [string];
    int     copies [string];
    longint cycles [string];
    real    load_sum [string];
    real    load_max [string];
    real    change_sum [string];
    real    change_max [string];
    real    valid_sum [string];
    real    valid_max [string];
    real    share;
    int     divisor;

    $display("DUTY window %0.3f %0.3f ns, %0d partitions", tce_enable_probe_pkg::window_start_ns,
             tce_enable_probe_pkg::window_end_ns, tce_enable_probe_pkg::partitions);
    foreach (tce_enable_probe_pkg::copies[c]) begin
      automatic tce_enable_probe_pkg::copy_t copy = tce_enable_probe_pkg::copies[c];
      if (!bits.exists(copy.group)) begin
        groups.push_back(copy.group);
        bits[copy.group]       = 0;
        copies[copy.group]     = 0;
        cycles[copy.group]     = copy.cycles;
        load_sum[copy.group]   = 0.0;
        load_max[copy.group]   = 0.0;
        change_sum[copy.group] = 0.0;
        change_max[copy.group] = 0.0;
        valid_sum[copy.group]  = 0.0;
        valid_max[copy.group]  = 0.0;
      end
      if (copy.cycles == 0) begin
        $error("DUTY FAIL: group %s has a copy with no cycle in the window", copy.group);
        continue;
      end
      bits[copy.group] += copy.bits;
      copies[copy.group]++;
      if (copy.cycles < cycles[copy.group]) begin
        cycles[copy.group] = copy.cycles;
      end
      share = 100.0 * real'(copy.loads) / real'(copy.cycles);
      load_sum[copy.group] += share;
      if (share > load_max[copy.group]) load_max[copy.group] = share;
      share = 100.0 * real'(copy.changes) / real'(copy.cycles);
      change_sum[copy.group] += share;
      if (share > change_max[copy.group]) change_max[copy.group] = share;
      share = 100.0 * real'(copy.valids) / real'(copy.cycles);
      valid_sum[copy.group] += share;
      if (share > valid_max[copy.group]) valid_max[copy.group] = share;
    end
    foreach (groups[g]) begin
      automatic string group = groups[g];
      automatic bit    has_valid = 1'b0;
      automatic bit    has_change = 1'b0;
      foreach (tce_enable_probe_pkg::copies[c]) begin
        if (tce_enable_probe_pkg::copies[c].group == group) begin
          has_valid  = tce_enable_probe_pkg::copies[c].has_valid;
          has_change = tce_enable_probe_pkg::copies[c].has_change;
          break;
        end
      end
      divisor = group.substr(0, 5) == "spine." ? 1 : tce_enable_probe_pkg::partitions;
      $display("DUTY %s bits %0d copies %0d cycles %0d load %0.2f %0.2f change %s valid %s", group,
               divisor > 0 ? bits[group] / divisor : 0, copies[group], cycles[group],
               load_sum[group] / copies[group], load_max[group],
               has_change ? $sformatf("%0.2f %0.2f", change_sum[group] / copies[group], change_max[group]) : "- -",
               has_valid ? $sformatf("%0.2f %0.2f", valid_sum[group] / copies[group], valid_max[group]) : "- -");
    end
  end

endmodule

bind tce_bank tce_bank_enable_probe #(.DEPTH(HAZARD_DEPTH)) enable_probe (
  .clk                (clk),
  .ring_clk           (ring_clk),
  .clock_enable       (clock_enable),
  .op_valid           (op_valid),
  .internal_valid     (internal_valid),
  .intake_valid       (intake_valid),
  .lookup_hit         (lookup_hit),
  .lookup_id          (lookup_id),
  .free_id            (u_intake.free_id),
  .window_write_valid (window_write_valid),
  .window_write_id    (window_write_id),
  .retire_valid       (retire_valid),
  .retire_id          (retire_id),
  .entry_index        (u_intake.entry_index),
  .entry_state        (u_intake.entry_state),
  .entry_pending      (u_intake.entry_pending),
  .intake_op          (intake_op),
  .read_valid         (u_counter_loop.read_valid),
  .correct_valid      (u_counter_loop.correct_valid),
  .update_valid       (u_counter_loop.update_valid),
  .result_valid       (u_counter_loop.result_valid),
  .write_valid        (u_counter_loop.write_valid),
  .rsp_valid          (rsp_valid),
  .read_stage         ({u_counter_loop.read_op, u_counter_loop.read_hit, u_counter_loop.read_id}),
  .correct_stage      ({u_counter_loop.correct_op, u_counter_loop.correct_hit, u_counter_loop.correct_id,
                        u_counter_loop.correct_bypass}),
  .sram_read_data     ({u_counter_loop.correct_data, u_counter_loop.correct_syndrome}),
  .update_stage       ({u_counter_loop.update_op, u_counter_loop.update_id, u_counter_loop.update_state}),
  .result_stage       ({u_counter_loop.result_op, u_counter_loop.result_id, u_counter_loop.result_state,
                        u_counter_loop.result_write, u_counter_loop.result_pop, u_counter_loop.result_parity_ok,
                        u_counter_loop.result_pointer, u_counter_loop.result_reached, u_counter_loop.result_skip,
                        u_counter_loop.result_create_append, u_counter_loop.result_append_reached,
                        u_counter_loop.result_raise_select, u_counter_loop.result_fire,
                        u_counter_loop.result_fire_word}),
  .write_stage        ({u_counter_loop.write_write, u_counter_loop.write_macro, u_counter_loop.write_address,
                        u_counter_loop.write_id}),
  .sram_write_data    (u_counter_loop.write_word),
  .response_port      ({rsp_port, rsp_data}),
  .items              (u_list_manager.items),
  .retire_item        (u_list_manager.retire_item),
  .first_free         (u_list_manager.first_free),
  .item_create_valid  (item_create_valid),
  .item_raise_valid   (item_raise_valid),
  .item_raise_select  (item_raise_select),
  .item_raise_value   (item_raise_value),
  .storage            (u_fire_queue.storage),
  .push_valid         (loop_fire_valid || list_fire_valid),
  .write_pointer      (u_fire_queue.write_pointer),
  .send               (u_fire_queue.send),
  .fire_valid         (fire_valid),
  .fire_data          (fire_data),
  .ring_in_valid      (ring_in_valid),
  .ring_state         (u_ring_node.state),
  .ring_side          ({u_ring_node.state, u_ring_node.byte_count, u_ring_node.frame_header,
                        u_ring_node.frame_address, u_ring_node.frame_data, u_ring_node.scratch,
                        u_ring_node.ring_out_valid, u_ring_node.ring_out_data, u_ring_node.request}),
  .core_access_valid  (u_ring_node.core_access_valid),
  .core_side          ({u_ring_node.request_seen, u_ring_node.acknowledge, u_ring_node.response}),
  .counter_events     ({sec_event, ded_event, pop_parity_event, walk_parity_event, free_parity_event,
                        append_error_event, fire_valid}),
  .counters           ({16'd0, u_registers.sec_count, 16'd0, u_registers.ded_count,
                        16'd0, u_registers.pop_parity_count, 16'd0, u_registers.walk_parity_count,
                        16'd0, u_registers.free_parity_count, 16'd0, u_registers.append_error_count,
                        u_registers.fire_count}),
  .counter_bits_low   ({!(&u_registers.sec_count), !(&u_registers.ded_count), !(&u_registers.pop_parity_count),
                        !(&u_registers.walk_parity_count), !(&u_registers.free_parity_count),
                        !(&u_registers.append_error_count), !(&u_registers.fire_count)}),
  .root_rest          ({sweep_active, sweep_address, init_done, hold, hold_seen, clock_enable}),
  .list_rest          ({u_list_manager.state, u_list_manager.episode, u_list_manager.injected,
                        u_list_manager.captured, u_list_manager.awaited_kind, u_list_manager.captured_poisoned,
                        u_list_manager.captured_more, u_list_manager.known_valid, u_list_manager.known_index,
                        u_list_manager.known_head_valid, u_list_manager.known_pointer,
                        u_list_manager.known_threshold, u_list_manager.skip_pop_pass,
                        u_list_manager.allocation_stopped, u_list_manager.free_head, u_list_manager.free_count,
                        u_list_manager.reserved, u_list_manager.push_valid, u_list_manager.push_pointer,
                        u_list_manager.access_macro, u_list_manager.cursor, u_list_manager.cursor_entry,
                        u_list_manager.head_insert, u_list_manager.new_pointer, u_list_manager.item_valid}),
  .fire_queue_rest    ({u_fire_queue.write_pointer, u_fire_queue.read_pointer, u_fire_queue.credits})
);

bind tce_spine tce_spine_enable_probe spine_enable_probe (
  .clk              (clk),
  .core_rst         (core_rst),
  .port_active      (port_active),
  .arbiter_active   (arbiter_active),
  .response_active  (response_active),
  .registers_active (registers_active),
  .fire_active      (fire_active),
  .accept           ({g_port[3].u_ingress.accept, g_port[2].u_ingress.accept, g_port[1].u_ingress.accept,
                      g_port[0].u_ingress.accept}),
  .port_data        ({g_port[3].u_ingress.port_data, g_port[2].u_ingress.port_data, g_port[1].u_ingress.port_data,
                      g_port[0].u_ingress.port_data}),
  .push             ({g_port[3].u_ingress.push, g_port[2].u_ingress.push, g_port[1].u_ingress.push,
                      g_port[0].u_ingress.push}),
  .grant            (grant),
  .count            ({g_port[3].u_ingress.count, g_port[2].u_ingress.count, g_port[1].u_ingress.count,
                      g_port[0].u_ingress.count}),
  .next_count       ({g_port[3].u_ingress.next_count, g_port[2].u_ingress.next_count,
                      g_port[1].u_ingress.next_count, g_port[0].u_ingress.next_count}),
  .queue_data       ({g_port[3].u_ingress.queue_data, g_port[2].u_ingress.queue_data,
                      g_port[1].u_ingress.queue_data, g_port[0].u_ingress.queue_data}),
  .second_entry     ({g_port[3].u_ingress.second_entry, g_port[2].u_ingress.second_entry,
                      g_port[1].u_ingress.second_entry, g_port[0].u_ingress.second_entry})
);

bind tce_tb tce_enable_report enable_report ();
