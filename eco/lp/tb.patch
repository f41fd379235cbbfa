--- a/tb/tce_gate_checks.sv
+++ b/tb/tce_gate_checks.sv
@@ -0,0 +1,274 @@
+// Each checker is bound into a partition unit and reads its gates and gated
+// registers by upward names (tce_bank_intake.g_entry[e]), since a bind can't
+// reach into a generate block. The next value that a checker works out for a
+// group is that of the released RTL, whose registers all took the root clock.
+
+module tce_intake_gate_checks
+  import tce_bank_pkg::*;
+  import tce_tb_pkg::*;
+#(
+  parameter int DEPTH = 8,
+  localparam int ID_WIDTH = $clog2(DEPTH)
+) (
+  input logic                clk,
+  input logic                rst,
+  input logic                test_mode,
+  input logic                intake_valid,
+  input bank_op_t            intake_op,
+  input logic                lookup_hit,
+  input logic [ID_WIDTH-1:0] lookup_id,
+  input logic [ID_WIDTH-1:0] free_id,
+  input logic                window_write_valid,
+  input logic [ID_WIDTH-1:0] window_write_id,
+  input counter_state_t      window_write_state,
+  input logic                retire_valid,
+  input logic [ID_WIDTH-1:0] retire_id
+);
+
+  string unit;
+
+  initial begin
+    unit = gate_unit($sformatf("%m"));
+    gate_groups[GATE_INTAKE_TRACK] += DEPTH;
+    gate_groups[GATE_INTAKE_STATE] += DEPTH;
+  end
+
+  // gate pins and group registers
+  logic           track_enable [DEPTH];
+  logic           state_enable [DEPTH];
+  logic [2:0]     pending [DEPTH];
+  logic [8:0]     index [DEPTH];
+  counter_state_t state [DEPTH];
+
+  for (genvar e = 0; e < DEPTH; e++) begin : g_tap
+    assign track_enable[e] = tce_bank_intake.g_entry[e].u_track_gate.enable;
+    assign state_enable[e] = tce_bank_intake.g_entry[e].u_state_gate.enable;
+    assign pending[e]      = tce_bank_intake.g_entry[e].pending;
+    assign index[e]        = tce_bank_intake.g_entry[e].index;
+    assign state[e]        = tce_bank_intake.g_entry[e].state;
+  end
+
+  // Index and state have no reset and start unknown, so each is judged from
+  // the cycle of its first load on. The flag follows the released load
+  // condition rather than the gate, so that a gate which misses the first
+  // load is judged in that cycle.
+  bit index_defined [DEPTH] = '{default: 1'b0};
+  bit state_defined [DEPTH] = '{default: 1'b0};
+  bit track_opened [DEPTH] = '{default: 1'b0};
+  bit state_opened [DEPTH] = '{default: 1'b0};
+
+  always @(posedge clk) begin
+    logic           increment;
+    logic           decrement;
+    logic           index_load;
+    logic           state_load;
+    logic [2:0]     next_pending;
+    logic [8:0]     next_index;
+    counter_state_t next_state;
+    logic [2:0]     result;
+    for (int e = 0; e < DEPTH; e++) begin
+      increment    = intake_valid && lookup_id == ID_WIDTH'(e);
+      decrement    = retire_valid && retire_id == ID_WIDTH'(e);
+      index_load   = intake_valid && !lookup_hit && free_id == ID_WIDTH'(e);
+      state_load   = window_write_valid && window_write_id == ID_WIDTH'(e);
+      next_pending = pending[e] + 3'(increment) - 3'(decrement);
+      next_index   = index_load ? intake_op.index : index[e];
+      next_state   = state_load ? window_write_state : state[e];
+      if (rst === 1'b0 && test_mode === 1'b0) begin
+        result = judge_gate(GATE_INTAKE_TRACK, track_enable[e], pending[e] == 3'd0 && !increment && !decrement,
+                            1'b1, next_pending === pending[e]
+                            && (!(index_defined[e] || index_load) || next_index === index[e]));
+        if (result != 3'b000) begin
+          track_opened[e] = gate_result(result, GATE_INTAKE_TRACK, unit, e, track_opened[e]);
+        end
+        result = judge_gate(GATE_INTAKE_STATE, state_enable[e], pending[e] == 3'd0 && !state_load,
+                            state_defined[e] || state_load, next_state === state[e]);
+        if (result != 3'b000) begin
+          state_opened[e] = gate_result(result, GATE_INTAKE_STATE, unit, e, state_opened[e]);
+        end
+      end
+      index_defined[e] = index_defined[e] || index_load === 1'b1;
+      state_defined[e] = state_defined[e] || state_load === 1'b1;
+    end
+  end
+
+endmodule
+
+module tce_fire_queue_gate_checks
+  import tce_bank_pkg::*;
+  import tce_tb_pkg::*;
+#(
+  parameter int DEPTH = 16
+) (
+  input logic       clk,
+  input logic       rst,
+  input logic       test_mode,
+  input logic       push_valid,
+  input fire_word_t push_word,
+  input logic [4:0] write_pointer,
+  input logic [4:0] read_pointer
+);
+
+  string unit;
+
+  initial begin
+    unit = gate_unit($sformatf("%m"));
+    gate_groups[GATE_FIRE_QUEUE] += DEPTH;
+  end
+
+  logic       enable [DEPTH];
+  fire_word_t word [DEPTH];
+
+  for (genvar e = 0; e < DEPTH; e++) begin : g_tap
+    assign enable[e] = tce_fire_queue.g_entry[e].u_gate.enable;
+    assign word[e]   = tce_fire_queue.g_entry[e].word;
+  end
+
+  // words have no reset and are judged from their first push on
+  bit defined [DEPTH] = '{default: 1'b0};
+  bit opened [DEPTH] = '{default: 1'b0};
+
+  always @(posedge clk) begin
+    logic [4:0] count;
+    logic [4:0] offset;
+    logic       load;
+    fire_word_t next_word;
+    logic [2:0] result;
+    count = write_pointer - read_pointer;
+    for (int e = 0; e < DEPTH; e++) begin
+      offset    = {1'b0, 4'(e) - read_pointer[3:0]};
+      load      = push_valid && write_pointer[3:0] == 4'(e);
+      next_word = load ? push_word : word[e];
+      if (rst === 1'b0 && test_mode === 1'b0) begin
+        result = judge_gate(GATE_FIRE_QUEUE, enable[e], offset >= count && !load, defined[e] || load,
+                            next_word === word[e]);
+        if (result != 3'b000) begin
+          opened[e] = gate_result(result, GATE_FIRE_QUEUE, unit, e, opened[e]);
+        end
+      end
+      defined[e] = defined[e] || load === 1'b1;
+    end
+  end
+
+endmodule
+
+module tce_list_gate_checks
+  import tce_bank_pkg::*;
+  import tce_tb_pkg::*;
+(
+  input logic                  clk,
+  input logic                  rst,
+  input logic                  test_mode,
+  input logic [ITEM_DEPTH-1:0] item_valid,
+  input logic                  retire_item,
+  input logic                  item_create_valid,
+  input list_item_t            item_create,
+  input logic                  item_raise_valid,
+  input logic [ITEM_DEPTH-1:0] item_raise_select,
+  input logic [39:0]           item_raise_value
+);
+
+  string unit;
+
+  initial begin
+    unit = gate_unit($sformatf("%m"));
+    gate_groups[GATE_LIST_ITEM] += ITEM_DEPTH;
+  end
+
+  logic       enable [ITEM_DEPTH];
+  list_item_t value [ITEM_DEPTH];
+
+  for (genvar s = 0; s < ITEM_DEPTH; s++) begin : g_tap
+    assign enable[s] = tce_list_manager.g_item[s].u_gate.enable;
+    assign value[s]  = tce_list_manager.g_item[s].value;
+  end
+
+  // An item has no reset. A slot is defined once it is created, or shifted
+  // from a defined slot, and is judged from that cycle on.
+  bit defined [ITEM_DEPTH] = '{default: 1'b0};
+  bit opened [ITEM_DEPTH] = '{default: 1'b0};
+
+  always @(posedge clk) begin
+    logic [ITEM_DEPTH-1:0] first_free;
+    logic                  shift;
+    logic                  create;
+    logic                  raise;
+    list_item_t            next_value;
+    bit                    next_defined [ITEM_DEPTH];
+    logic [2:0]            result;
+
+    // released item queue: a retire shifts every slot down, else the first
+    // free slot takes a new item or a selected item is raised
+    first_free = '0;
+    for (int s = ITEM_DEPTH - 1; s >= 0; s--) begin
+      if (!item_valid[s]) begin
+        first_free = ITEM_DEPTH'(1) << s;
+      end
+    end
+    for (int s = 0; s < ITEM_DEPTH; s++) begin
+      shift  = retire_item && s < ITEM_DEPTH - 1;
+      create = !retire_item && item_create_valid && first_free[s];
+      raise  = !retire_item && !create && item_raise_valid && item_raise_select[s]
+            && item_raise_value > value[s].highest;
+      next_value      = value[s];
+      next_defined[s] = defined[s];
+      if (shift) begin
+        next_value      = value[(s + 1) % ITEM_DEPTH];
+        next_defined[s] = defined[(s + 1) % ITEM_DEPTH];
+      end else if (create) begin
+        next_value      = item_create;
+        next_defined[s] = 1'b1;
+      end else if (raise) begin
+        next_value.highest = item_raise_value;
+      end
+      if (rst === 1'b0 && test_mode === 1'b0) begin
+        result = judge_gate(GATE_LIST_ITEM, enable[s], !item_valid[s] && !shift && !create && !raise,
+                            defined[s] || next_defined[s], next_value === value[s]);
+        if (result != 3'b000) begin
+          opened[s] = gate_result(result, GATE_LIST_ITEM, unit, s, opened[s]);
+        end
+      end
+    end
+    defined = next_defined;
+  end
+
+endmodule
+
+bind tce_bank_intake tce_intake_gate_checks #(.DEPTH(HAZARD_DEPTH)) gate_checks (
+  .clk                (clk),
+  .rst                (rst),
+  .test_mode          (test_mode),
+  .intake_valid       (intake_valid),
+  .intake_op          (intake_op),
+  .lookup_hit         (lookup_hit),
+  .lookup_id          (lookup_id),
+  .free_id            (free_id),
+  .window_write_valid (window_write_valid),
+  .window_write_id    (window_write_id),
+  .window_write_state (window_write_state),
+  .retire_valid       (retire_valid),
+  .retire_id          (retire_id)
+);
+
+bind tce_fire_queue tce_fire_queue_gate_checks #(.DEPTH(DEPTH)) gate_checks (
+  .clk           (clk),
+  .rst           (rst),
+  .test_mode     (test_mode),
+  .push_valid    (push_valid),
+  .push_word     (push_word),
+  .write_pointer (write_pointer),
+  .read_pointer  (read_pointer)
+);
+
+bind tce_list_manager tce_list_gate_checks gate_checks (
+  .clk               (clk),
+  .rst               (rst),
+  .test_mode         (test_mode),
+  .item_valid        (item_valid),
+  .retire_item       (retire_item),
+  .item_create_valid (item_create_valid),
+  .item_create       (item_create),
+  .item_raise_valid  (item_raise_valid),
+  .item_raise_select (item_raise_select),
+  .item_raise_value  (item_raise_value)
+);
--- a/tb/tce_tb.sv
+++ b/tb/tce_tb.sv
@@ -613,6 +613,11 @@
     end
   end
 
+  // the gate checkers name the bench cycle of the edge they judge
+  always @(negedge clk) begin
+    gate_cycle = cycle + 1;
+  end
+
   // a core reset loses responses in flight and every count
   always @(negedge rst_n) begin
     for (int p = 0; p < PORTS; p++) begin
@@ -2008,6 +2013,61 @@
     end
     wait_quiet();
     ring_expect(2, 8'h18, 32'(model.free_entries(1)));
+
+    // the bench is held to twelve runs, so this run also takes the retire lookup case
+    retire_lookup_case();
+  endtask
+
+  // window retire beside a missed lookup
+
+  localparam int RETIRE_BANK   = 2;
+  localparam int RETIRE_PORT   = 1;
+  localparam int RETIRE_DELAYS = 8;
+
+  // The resident counter takes window entry 1 with two adds in flight. The
+  // add of the missing counter, whose lookup takes a free entry, is held
+  // back one more cycle in each round, so that one round meets the retire
+  // of the first resident add in the cycle of that lookup. The resident add
+  // behind it comes while the second write-back is pending and must hit
+  // entry 1. The two counters sit in different macros, because a read of
+  // the same macro would hold the retire back a cycle.
+  task automatic retire_lookup_case();
+    int    first;
+    int    waited;
+    int    leader;
+    int    resident;
+    int    missing;
+    int    errors_before;
+    string name;
+    name          = $sformatf("retire_lookup bank %0d", RETIRE_BANK);
+    errors_before = error_count;
+    leader        = counter_number(RETIRE_BANK, 20);
+    resident      = counter_number(RETIRE_BANK, 21);
+    missing       = counter_number(RETIRE_BANK, 22);
+    wait_quiet();
+    $display("%s: starts in cycle %0d", name, cycle);
+
+    // entry 0 for the leader, entry 1 for the resident counter
+    for (int delay = 0; delay < RETIRE_DELAYS; delay++) begin
+      void'(issue(RETIRE_PORT, OP_FETCH_ADD, leader, 40'(random_range(1, 9))));
+      first = issue(RETIRE_PORT, OP_FETCH_ADD, resident, 40'(random_range(1, 9)));
+      void'(issue(RETIRE_PORT, OP_FETCH_ADD, resident, 40'(random_range(1, 9))));
+      waited = 0;
+      while (!operations[first].accepted && waited < 200) begin
+        @(negedge clk);
+        waited++;
+      end
+      if (!operations[first].accepted) begin
+        fail($sformatf("%s: resident add not accepted", name));
+        break;
+      end
+      void'(issue(RETIRE_PORT, OP_FETCH_ADD, missing, 40'(random_range(1, 9)), '0, CHECK_EXACT,
+                  operations[first].accept_cycle + delay));
+      void'(issue(RETIRE_PORT, OP_FETCH_ADD, resident, 40'(random_range(1, 9))));
+      void'(issue(RETIRE_PORT, OP_FETCH_ADD, missing, 40'(random_range(1, 9))));
+      wait_quiet();
+    end
+    case_verdict(name, errors_before);
   endtask
 
   // locate the first entry that the free list hands out, one address bit per reset, through pop parity
@@ -2362,6 +2422,99 @@
       void'(issue(b, OP_INCREMENT, counter_number(b, 30), 40'd4));
     end
     wait_quiet();
+
+    // pending appends
+    stranded_append_case();
+    walk_parity_flood(first_entry);
+  endtask
+
+  // An append that waits behind the pops of another counter finds its own word
+  // poisoned when its turn comes. Its action fires with error set, and the one
+  // append counts one uncorrectable error.
+  task automatic stranded_append_case();
+    int          popping;
+    int          waiting;
+    int          pops;
+    int          first;
+    int          second;
+    int          status;
+    logic [31:0] ded_before;
+    logic [31:0] ded_after;
+    pops    = 12;
+    popping = counter_number(0, 36);
+    waiting = counter_number(0, 37);
+    for (int k = 1; k <= pops; k++) begin
+      void'(append(0, popping, 40'(k)));
+    end
+    wait_quiet();
+    ring_read(1, 8'h12, ded_before, status);
+    captured[waiting] = 1'b1;
+    captured_fires.delete();
+
+    // the append must reach the bank before the first pop raises hold
+    first  = issue(0, OP_INCREMENT, popping, 40'(pops), 12'h0, CHECK_EXACT, cycle + 4);
+    second = issue(1, OP_APPEND, waiting, 40'd100, 12'he37, CHECK_NONE, cycle + 6);
+    wait_done(second);
+    if (operations[second].accept_cycle != operations[first].accept_cycle + 2) begin
+      fail($sformatf("stranded append taken %0d cycles after the increment, expected 2",
+                     operations[second].accept_cycle - operations[first].accept_cycle));
+    end
+    if (operations[second].response_error || operations[second].response_count != 0) begin
+      fail("append behind the pops was answered with error or a wrong count");
+    end
+    cycles(8);
+    corrupt_counter(waiting, (128'h1 << 9) | (128'h1 << 70));
+    model.poisoned[waiting] = 1'b1;
+    wait_quiet();
+    wait_captured(1);
+    cycles(100);
+    if (captured_fires.size() != 1 || captured_fires[0].action != 12'he37 || !captured_fires[0].error) begin
+      fail($sformatf("stranded append gave %0d fires, expected action 0xe37 with error set",
+                     captured_fires.size()));
+    end
+    ring_read(1, 8'h12, ded_after, status);
+    if (ded_after != ded_before + 32'd1) begin
+      fail($sformatf("ded_count went from %0d to %0d for one poisoned append", ded_before, ded_after));
+    end
+    captured[waiting] = 1'b0;
+    void'(issue(1, OP_SET, waiting, 40'd0));
+    wait_quiet();
+  endtask
+
+  localparam int WALK_EVENTS = 32768 + 64;
+
+  // Every append walks into the same corrupt entry, enough of them to carry the
+  // walk parity count past bit 15.
+  task automatic walk_parity_flood(input int first_entry);
+    int counter;
+    int clean;
+    counter = counter_number(0, 38);
+    core_reset();
+    wait_ready();
+    void'(append(0, counter, 40'd10));
+    wait_quiet();
+    keep_awake(0, 3, 150);
+    cycles(12);
+    corrupt_entry(0, first_entry);
+    model.lose_list(counter);
+    captured[counter] = 1'b1;
+    captured_fires.delete();
+    cycles(12);
+    for (int n = 0; n < WALK_EVENTS; n++) begin
+      void'(issue(n % PORTS, OP_APPEND, counter, 40'd20, 12'(n), CHECK_NONE));
+    end
+    wait_quiet(40 * WALK_EVENTS);
+    wait_captured(WALK_EVENTS);
+    clean = 0;
+    foreach (captured_fires[i]) begin
+      clean += !captured_fires[i].error;
+    end
+    if (captured_fires.size() != WALK_EVENTS || clean != 0) begin
+      fail($sformatf("%0d walks into a corrupt entry gave %0d fires, %0d without error", WALK_EVENTS,
+                     captured_fires.size(), clean));
+    end
+    ring_expect(1, 8'h14, 32'(WALK_EVENTS));
+    captured[counter] = 1'b0;
   endtask
 
   // Every append finds a poisoned word, so it counts an uncorrectable error and
@@ -3474,6 +3627,66 @@
     test_reset_grants();
   endtask
 
+  // clock gate checks
+
+  // Some runs never fire (latency) or never list (saturate). Every run ends
+  // with an append on each bank and the increment that reaches it, so that
+  // each run sees every kind of gate open and closed.
+  task automatic exercise_gates();
+    int counter;
+    int candidate;
+    for (int b = 0; b < BANKS; b++) begin
+      counter = -1;
+      for (int index = 0; index < COUNTERS / BANKS && counter < 0; index++) begin
+        candidate = counter_number(b, index);
+        if (!model.poisoned[candidate] && model.lists[candidate].size() == 0 && !shared_counter[candidate]
+            && model.count[candidate] < COUNT_MAX) begin
+          counter = candidate;
+        end
+      end
+      if (counter < 0) begin
+        fail($sformatf("gate checks: no counter of bank %0d to list", b));
+      end else begin
+        void'(append(b % PORTS, counter, model.count[counter] + 40'd1));
+        void'(issue(b % PORTS, OP_INCREMENT, counter, 40'd1));
+      end
+    end
+    wait_quiet();
+  endtask
+
+  // The checkers are bound only for the build's own gate runs, since the
+  // sign-off bench must not reach inside the design, so a run without them
+  // only says so. Where some are bound, every kind must have been judged
+  // idle, closed and open, or its checks saw nothing.
+  task automatic report_gate_checks();
+    int bound;
+    bound = 0;
+    for (int kind = 0; kind < GATE_KINDS; kind++) begin
+      bound += gate_groups[kind];
+    end
+    if (bound == 0) begin
+      $display("gate checks: no checker bound");
+      return;
+    end
+    for (int kind = 0; kind < GATE_KINDS; kind++) begin
+      $display("FIGURE gate_checks_%s %0d", gate_kind_name(kind), gate_idle[kind] + gate_closed[kind]);
+      $display("FIGURE gate_idle_%s %0d", gate_kind_name(kind), gate_idle[kind]);
+      $display("FIGURE gate_closed_%s %0d", gate_kind_name(kind), gate_closed[kind]);
+      $display("FIGURE gate_open_%s %0d", gate_kind_name(kind), gate_open[kind]);
+      $display("FIGURE gate_bound_%s %0d", gate_kind_name(kind), gate_groups[kind]);
+      $display("FIGURE gate_opened_%s %0d", gate_kind_name(kind), gate_opened[kind]);
+      if (gate_groups[kind] == 0) begin
+        fail($sformatf("gate checks: no %s gate bound", gate_kind_name(kind)));
+      end else if (gate_idle[kind] == 0 || gate_closed[kind] == 0 || gate_open[kind] == 0) begin
+        fail($sformatf("gate checks: %s gates judged %0d times idle, %0d closed and %0d open", gate_kind_name(kind),
+                       gate_idle[kind], gate_closed[kind], gate_open[kind]));
+      end
+    end
+    if (gate_errors > 0) begin
+      fail($sformatf("gate checks: %0d failures", gate_errors));
+    end
+  endtask
+
   // main
 
   initial begin
@@ -3563,6 +3776,13 @@
     trace = $test$plusargs("trace");
     $display("test %s seed %0d clock period %0.3f ns", test_name, seed, clk_period_ns);
 
+    // scan capture state for the whole run
+    if ($test$plusargs("capture")) begin
+      force test_mode = 1'b1;
+      force scan_en   = 1'b0;
+      $display("scan capture state: test_mode high, scan_en low");
+    end
+
     start_run();
     case (test_name)
       "workload": test_workload();
@@ -3579,10 +3799,17 @@
       "allocation": test_allocation();
       "hold_fall": test_hold_fall();
       "reset_grants": test_reset_grants();
+      "retire_lookup": retire_lookup_case();
       default:    fail($sformatf("unknown test %s", test_name));
     endcase
     wait_quiet();
     check_registers();
+    exercise_gates();
+    // Test mode holds every gate open through its SE pin, and the checkers
+    // judge no gate there, so their counts would fail for want of any.
+    if (!$test$plusargs("capture")) begin
+      report_gate_checks();
+    end
 
     if (error_count == 0) begin
       $display("BENCH PASS");
--- a/tb/tce_tb_pkg.sv
+++ b/tb/tce_tb_pkg.sv
@@ -81,6 +81,103 @@
     return {opcode, counter_field, operand, action, tag};
   endfunction
 
+  // clock gate checks of the low-power build, counted by the checkers bound
+  // into the partitions and reported by the bench at the end of a run
+  localparam int GATE_INTAKE_TRACK = 0;
+  localparam int GATE_INTAKE_STATE = 1;
+  localparam int GATE_FIRE_QUEUE   = 2;
+  localparam int GATE_LIST_ITEM    = 3;
+  localparam int GATE_KINDS        = 4;
+  localparam int GATE_ERROR_LIMIT  = 20;
+
+  // bench cycle of the coming clock edge, for the checkers' messages
+  longint gate_cycle = 0;
+  int     gate_errors = 0;
+  int     gate_groups [GATE_KINDS] = '{default: 0};
+  longint gate_idle [GATE_KINDS] = '{default: 0};
+  longint gate_closed [GATE_KINDS] = '{default: 0};
+  longint gate_open [GATE_KINDS] = '{default: 0};
+  int     gate_opened [GATE_KINDS] = '{default: 0};
+
+  function automatic string gate_kind_name(input int kind);
+    case (kind)
+      GATE_INTAKE_TRACK: return "intake_track";
+      GATE_INTAKE_STATE: return "intake_state";
+      GATE_FIRE_QUEUE:   return "fire_queue";
+      default:           return "list_item";
+    endcase
+  endfunction
+
+  // One gate at one clock edge, out of reset and test mode. A group that
+  // holds no work and loads nothing must see its gate's enable low (the idle
+  // check), and a closed gate must leave its group as the ungated clock would
+  // (the hold check). Returns the failed checks in bits 0 (idle) and 1
+  // (hold), and in bit 2 whether the gate was open.
+  function automatic logic [2:0] judge_gate(input int kind, input logic enable, input bit quiet,
+                                            input bit judged, input bit holds);
+    logic [2:0] result;
+    result = 3'b000;
+    if (quiet) begin
+      gate_idle[kind]++;
+      result[0] = enable !== 1'b0;
+    end
+    if (enable === 1'b0) begin
+      if (judged) begin
+        gate_closed[kind]++;
+        result[1] = !holds;
+      end
+    end else begin
+      gate_open[kind]++;
+      result[2] = 1'b1;
+    end
+    return result;
+  endfunction
+
+  // the partition unit that a checker is bound into, from the checker's own path
+  function automatic string gate_unit(input string path);
+    for (int i = path.len() - 1; i > 0; i--) begin
+      if (path[i] == ".") begin
+        return path.substr(0, i - 1);
+      end
+    end
+    return path;
+  endfunction
+
+  // like the bench's own errors, the twentieth ends the run
+  function automatic void gate_error(input logic [1:0] failed, input int kind, input string unit,
+                                     input int entry);
+    for (int check = 0; check < 2; check++) begin
+      if (failed[check]) begin
+        gate_errors++;
+        if (gate_errors <= GATE_ERROR_LIMIT) begin
+          if (check == 0) begin
+            $error("gate check: idle gate closed: %s entry %0d of %s open in cycle %0d with no work and no load",
+                   gate_kind_name(kind), entry, unit, gate_cycle);
+          end else begin
+            $error("gate check: closed gate holds: %s entry %0d of %s closed in cycle %0d in which its group loads",
+                   gate_kind_name(kind), entry, unit, gate_cycle);
+          end
+        end
+        if (gate_errors == GATE_ERROR_LIMIT) begin
+          $display("BENCH FAIL");
+          $finish;
+        end
+      end
+    end
+  endfunction
+
+  // failed checks are reported, and the first opening of each gate counted
+  function automatic bit gate_result(input logic [2:0] result, input int kind, input string unit, input int entry,
+                                     input bit opened);
+    if (result[2] && !opened) begin
+      gate_opened[kind]++;
+    end
+    if (result[1:0] != 2'b00) begin
+      gate_error(result[1:0], kind, unit, entry);
+    end
+    return opened || result[2];
+  endfunction
+
   class tce_tb_scoreboard;
 
     logic [39:0] count [COUNTERS];
