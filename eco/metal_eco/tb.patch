--- a/tb/tce_tb.sv
+++ b/tb/tce_tb.sv
@@ -2769,10 +2769,12 @@
     ring_expect(0, 8'h11, 32'h8);
     ring_expect(0, 8'h12, 32'hf);
     ring_write_expect(0, 8'h00, 32'h0, 2);
-    ring_write_expect(0, 8'h10, 32'h0, 2);
-    ring_write_expect(0, 8'h11, 32'h0, 2);
+    ring_write_expect(0, 8'h10, 32'h0);
+    ring_write_expect(0, 8'h11, 32'h0);
     ring_write_expect(0, 8'h12, 32'h0, 2);
     ring_write_expect(0, 8'h02, 32'h0, 2);
+    ring_expect(0, 8'h10, 32'h8);
+    ring_expect(0, 8'h11, 32'h8);
     ring_expect(0, 8'h00, ID_VALUE);
     ring_expect(0, 8'h12, 32'hf);
     ring_expect(0, 8'h02, 32'h0, 2);
@@ -2801,11 +2803,14 @@
       ring_expect(node, 8'h80, 32'h0, 2);
       ring_expect(node, 8'hff, 32'h0, 2);
       for (int address = 8'h10; address <= 8'h18; address++) begin
-        ring_write_expect(node, 8'(address), 32'hffff_ffff, 2);
+        ring_write_expect(node, 8'(address), 32'hffff_ffff, (address == 8'h10 || address == 8'h18) ? 2 : 0);
       end
+      bank_fires[node - 1] = 0;
       ring_write_expect(node, 8'h00, 32'h0, 2);
       ring_write_expect(node, 8'h20, 32'h0, 2);
-      ring_expect(node, 8'h17, 32'd2);
+      for (int address = 8'h11; address <= 8'h17; address++) begin
+        ring_expect(node, 8'(address), 32'h0);
+      end
       ring_expect(node, 8'h18, 32'd1023);
       ring_expect(node, 8'h10, 32'h1);
     end
@@ -3084,6 +3089,755 @@
     finish_traffic();
   endtask
 
+  // clearing writes
+
+  localparam int EVENT_REGISTERS = 7;
+  localparam int QUIET_INDEX     = 300;
+  localparam int SWEEP_INDEX     = 320;
+
+  int          ring_phase_period;
+  real         ring_phase_origin;
+
+  // the ring and core clocks repeat their relative phase after this many ring cycles
+  function automatic int phase_period();
+    longint ring_ps;
+    longint clk_ps;
+    ring_ps = longint'(RING_PERIOD_NS * 1000.0);
+    clk_ps  = longint'(clk_period_ns * 1000.0);
+    for (int n = 1; n <= 1000; n++) begin
+      if ((ring_ps * longint'(n)) % clk_ps == 0) begin
+        return n;
+      end
+    end
+    return 1000;
+  endfunction
+
+  // A sweep trial starts on a ring edge of one fixed phase to clk, so that the
+  // crossing into the core takes the same number of cycles in every trial.
+  task automatic ring_phase_wait(output longint start);
+    longint edge_index;
+    do begin
+      @(posedge ring_clk);
+      if (ring_phase_origin < 0.0) begin
+        ring_phase_origin = $realtime;
+      end
+      edge_index = longint'(($realtime - ring_phase_origin) / RING_PERIOD_NS);
+    end while (edge_index % longint'(ring_phase_period) != 0);
+    start = cycle;
+  endtask
+
+  task automatic clear_write(input int node, input logic [7:0] address, input int expected_status = 0);
+    logic [31:0] data;
+    logic [31:0] reply_data;
+    int          status;
+    data = random32();
+    ring_access(node, 1'b1, address, data, reply_data, status);
+    if (status < 0) begin
+      return;
+    end
+    if (status != expected_status) begin
+      fail($sformatf("clearing write node %0d address 0x%02h status %0d, expected %0d", node, address, status,
+                     expected_status));
+    end else if (status == 0 && reply_data !== data) begin
+      fail($sformatf("clearing write node %0d address 0x%02h returned data 0x%08h, sent 0x%08h", node, address,
+                     reply_data, data));
+    end
+  endtask
+
+  task automatic read_register(input int node, input logic [7:0] address, output logic [31:0] data);
+    int status;
+    ring_read(node, address, data, status);
+    if (status != 0) begin
+      fail($sformatf("ring read node %0d address 0x%02h status %0d", node, address, status));
+    end
+  endtask
+
+  task automatic read_events(input int bank, output logic [31:0] values [EVENT_REGISTERS]);
+    for (int k = 0; k < EVENT_REGISTERS; k++) begin
+      read_register(bank + 1, 8'(8'h11 + k), values[k]);
+    end
+  endtask
+
+  task automatic compare_events(input int bank, input logic [31:0] expected [EVENT_REGISTERS],
+                                input string when);
+    logic [31:0] values [EVENT_REGISTERS];
+    read_events(bank, values);
+    for (int k = 0; k < EVENT_REGISTERS; k++) begin
+      if (values[k] !== expected[k]) begin
+        fail($sformatf("bank %0d register 0x%02h reads %0d %s, expected %0d", bank, 8'h11 + k, values[k], when,
+                       expected[k]));
+      end
+    end
+  endtask
+
+  // increments and fetch-adds on counters without lists, which count no bank event
+  task automatic quiet_traffic(input int count_per_port);
+    for (int n = 0; n < count_per_port; n++) begin
+      for (int p = 0; p < PORTS; p++) begin
+        void'(issue(p, (n % 2 == 0) ? OP_INCREMENT : OP_FETCH_ADD,
+                    counter_number(random_below(BANKS), QUIET_INDEX + 4 * p + random_below(4)),
+                    40'(random_range(0, 30)), 12'h0, CHECK_EXACT, cycle + longint'(3 * n)));
+      end
+    end
+  endtask
+
+  // Clear each listed register in turn while quiet traffic runs, and check
+  // that it reads 0 and the other six keep their values.
+  task automatic clear_in_traffic(input int bank, input int slots [$]);
+    logic [31:0] expected [EVENT_REGISTERS];
+    read_events(bank, expected);
+    foreach (slots[i]) begin
+      if (expected[slots[i]] == 0) begin
+        fail($sformatf("bank %0d register 0x%02h holds no events before its clear", bank, 8'h11 + slots[i]));
+      end
+      quiet_traffic(300);
+      cycles(random_range(20, 200));
+      clear_write(bank + 1, 8'(8'h11 + slots[i]));
+      expected[slots[i]] = 0;
+      compare_events(bank, expected, $sformatf("after clearing 0x%02h", 8'h11 + slots[i]));
+      wait_quiet();
+    end
+  endtask
+
+  task automatic expect_register(input int node, input logic [7:0] address, input logic [31:0] expected,
+                                 input string when);
+    logic [31:0] data;
+    read_register(node, address, data);
+    if (data !== expected) begin
+      fail($sformatf("node %0d register 0x%02h reads %0d %s, expected %0d", node, address, data, when, expected));
+    end
+  endtask
+
+  // bank events, each made and counted by the bench
+
+  task automatic make_fires(input int bank, input int index, input int count);
+    for (int k = 0; k < count; k++) begin
+      void'(append(bank % PORTS, counter_number(bank, index), 40'd0));
+    end
+    wait_quiet();
+  endtask
+
+  task automatic make_corrected(input int bank, input int index, input int count);
+    int counter;
+    counter = counter_number(bank, index);
+    for (int k = 0; k < count; k++) begin
+      keep_awake(bank, 3, 90);
+      cycles(12);
+      corrupt_counter(counter, 128'h1 << random_below(128));
+      cycles(12);
+      void'(issue(bank % 3, OP_FETCH_ADD, counter, 40'd1));
+      wait_quiet();
+    end
+  endtask
+
+  task automatic poison(input int bank, input int index);
+    int counter;
+    counter = counter_number(bank, index);
+    keep_awake(bank, 3, 90);
+    cycles(12);
+    corrupt_counter(counter, (128'h1 << 5) | (128'h1 << 70));
+    model.poisoned[counter] = 1'b1;
+    wait_quiet();
+  endtask
+
+  // each finds the poisoned word once, and each append answers with error
+  task automatic make_uncorrectable(input int bank, input int index, input int fetch_adds, input int appends);
+    for (int k = 0; k < fetch_adds; k++) begin
+      void'(issue(bank % 3, OP_FETCH_ADD, counter_number(bank, index), 40'd1));
+      wait_quiet();
+    end
+    for (int k = 0; k < appends; k++) begin
+      void'(append(bank % 3, counter_number(bank, index), 40'd100));
+      wait_quiet();
+    end
+  endtask
+
+  // appends that walk into the faulty head, each fired with error set
+  task automatic walk_into_fault(input int bank, input int count, input int first, output int refused);
+    int counter;
+    int id;
+    counter = counter_number(bank, 24);
+    refused = 0;
+    for (int k = first; k < first + count; k++) begin
+      captured[counter] = 1'b1;
+      captured_fires.delete();
+      id = issue(bank % 3, OP_APPEND, counter, 40'd30 + 40'(k), 12'(12'hd00 + k), CHECK_NONE);
+      wait_done(id);
+      refused += operations[id].response_error;
+      wait_captured(1);
+      cycles(100);
+      if (captured_fires.size() != 1 || captured_fires[0].action != 12'(12'hd00 + k) || !captured_fires[0].error)
+      begin
+        fail($sformatf("append into the faulty list of bank %0d gave %0d fires, expected its own with error set",
+                       bank, captured_fires.size()));
+      end
+      captured[counter] = 1'b0;
+    end
+  endtask
+
+  // Clear fire_count and append_errors inside a stream of their own events.
+  // Each then holds at least the events taken after its frame came back and
+  // at most those fired or answered after the frame was sent.
+  task automatic clear_in_event_stream(input int bank);
+    int          fire_counter;
+    int          error_counter;
+    int          ids [$];
+    longint      sent [2];
+    longint      returned [2];
+    logic [31:0] value;
+    int          lowest;
+    int          highest;
+
+    fire_counter  = counter_number(bank, 330);
+    error_counter = counter_number(bank, 331);
+    poison(bank, 331);
+    captured[fire_counter] = 1'b1;
+    captured_fires.delete();
+    exact_latency = 1'b1;
+    for (int n = 0; n < 240; n++) begin
+      if (n % 2 == 0) begin
+        ids.push_back(issue(bank % 3, OP_APPEND, fire_counter, 40'd0, 12'(n), CHECK_NONE, cycle + longint'(5 * n)));
+      end else begin
+        ids.push_back(issue(bank % 3, OP_APPEND, error_counter, 40'd100, 12'(n), CHECK_EXACT,
+                            cycle + longint'(5 * n)));
+      end
+    end
+    cycles(100);
+    for (int k = 0; k < 2; k++) begin
+      sent[k] = cycle;
+      clear_write(bank + 1, (k == 0) ? 8'h17 : 8'h16);
+      returned[k] = cycle;
+    end
+    wait_quiet();
+    wait_captured(120);
+    exact_latency          = 1'b0;
+    captured[fire_counter] = 1'b0;
+    foreach (captured_fires[i]) begin
+      if (captured_fires[i].error) begin
+        fail($sformatf("bank %0d stream fire action 0x%03h has error set", bank, captured_fires[i].action));
+      end
+    end
+    if (captured_fires.size() != 120) begin
+      fail($sformatf("bank %0d stream gave %0d fires, expected 120", bank, captured_fires.size()));
+    end
+
+    // fires
+    lowest  = 0;
+    highest = 0;
+    for (int n = 0; n < 240; n += 2) begin
+      lowest += operations[ids[n]].accept_cycle > returned[0];
+    end
+    foreach (captured_fires[i]) begin
+      highest += captured_fires[i].cycle >= sent[0];
+    end
+    read_register(bank + 1, 8'h17, value);
+    $display("bank %0d fire_count cleared in a stream: %0d, bounds %0d to %0d", bank, value, lowest, highest);
+    if (value < lowest || value > highest || lowest == 0 || highest == 120) begin
+      fail($sformatf("bank %0d fire_count %0d after a clear in a stream, bounds %0d to %0d", bank, value, lowest,
+                     highest));
+    end
+
+    // appends answered with error
+    lowest  = 0;
+    highest = 0;
+    for (int n = 1; n < 240; n += 2) begin
+      lowest  += operations[ids[n]].accept_cycle > returned[1];
+      highest += operations[ids[n]].accept_cycle + FADD_LATENCY >= sent[1];
+    end
+    read_register(bank + 1, 8'h16, value);
+    $display("bank %0d append_errors cleared in a stream: %0d, bounds %0d to %0d", bank, value, lowest, highest);
+    if (value < lowest || value > highest || lowest == 0 || highest == 120) begin
+      fail($sformatf("bank %0d append_errors %0d after a clear in a stream, bounds %0d to %0d", bank, value,
+                     lowest, highest));
+    end
+  endtask
+
+  // every bank counter cleared in traffic, then counting on from zero
+  task automatic clear_bank_counters(input int first_entry);
+    logic [31:0] expected [EVENT_REGISTERS];
+    int          refused;
+
+    // sec_count, ded_count, pop_parity, append_errors and fire_count
+    core_reset();
+    wait_ready();
+    for (int b = 0; b < BANKS; b++) begin
+      pop_parity_setup(b);
+    end
+    wait_quiet();
+    for (int b = 0; b < BANKS; b++) begin
+      pop_parity_case(b, first_entry);
+      make_corrected(b, 21, 2);
+      poison(b, 22);
+      make_uncorrectable(b, 22, 1, 2);
+      make_fires(b, 25, 3);
+    end
+    for (int b = 0; b < BANKS; b++) begin
+      clear_in_traffic(b, {0, 1, 2, 5, 6});
+      read_events(b, expected);
+      make_corrected(b, 21, 3);
+      expected[0] = 3;
+      compare_events(b, expected, "after three corrected words");
+      make_uncorrectable(b, 22, 2, 0);
+      expected[1] = 2;
+      compare_events(b, expected, "after two uncorrectable reads");
+      make_uncorrectable(b, 22, 0, 3);
+      expected[1] = 5;
+      expected[5] = 3;
+      compare_events(b, expected, "after three appends to a poisoned counter");
+      make_fires(b, 25, 4);
+      expected[6] = 4;
+      compare_events(b, expected, "after four fires");
+      clear_in_event_stream(b);
+    end
+
+    // walk_parity, cleared between walks into the same faulty entry
+    core_reset();
+    wait_ready();
+    for (int b = 0; b < BANKS; b++) begin
+      void'(issue(b % 3, OP_APPEND, counter_number(b, 24), 40'd10, 12'hb10));
+    end
+    wait_quiet();
+    for (int b = 0; b < BANKS; b++) begin
+      keep_awake(b, 3, 150);
+      cycles(12);
+      corrupt_entry(b, first_entry);
+      model.lose_list(counter_number(b, 24));
+      cycles(12);
+      wait_quiet();
+      walk_into_fault(b, 1, 0, refused);
+    end
+    for (int b = 0; b < BANKS; b++) begin
+      clear_in_traffic(b, {3});
+      read_events(b, expected);
+      walk_into_fault(b, 2, 1, refused);
+      expected[5] += refused;
+      expected[3] = 2;
+      expected[6] += 2;
+      compare_events(b, expected, "after two more walks");
+    end
+
+    // free_parity, with allocation left stopped
+    core_reset();
+    wait_ready();
+    for (int b = 0; b < BANKS; b++) begin
+      free_chain_case(b, first_entry, refused);
+      wait_quiet();
+      clear_in_traffic(b, {4});
+      ring_expect(b + 1, 8'h10, 32'h3);
+    end
+  endtask
+
+  // One event swept in clk cycles across a clearing write: each trial reads
+  // 0 or 1, and the trials step from 0 to 1 exactly once. The register holds
+  // one earlier event when the write starts, so a lost clear or an event
+  // taken in the access cycle as well reads 2.
+  //
+  // The same sweep with a read frame in place of the write places the access
+  // cycle, because both frames cross into the core alike. A read returns the
+  // value held in its access cycle, so it misses an event of that cycle,
+  // which the clear loses too: the write's step must come exactly one cycle
+  // after the read's, or the clear landed early or late.
+  typedef enum {SWEEP_FIRE, SWEEP_APPEND_ERROR, SWEEP_OVERFLOW} sweep_kind_t;
+
+  task automatic sweep_trial(input sweep_kind_t kind, input int unit, input bit write, input int offset,
+                             output logic [31:0] result);
+    int          node;
+    logic [7:0]  address;
+    int          counter;
+    longint      start;
+    logic [31:0] held;
+    logic [31:0] reply_data;
+    int          status;
+
+    // the register holds an event before a write, and is read before a read
+    node    = (kind == SWEEP_OVERFLOW) ? 0 : unit + 1;
+    address = (kind == SWEEP_FIRE) ? 8'h17 : (kind == SWEEP_APPEND_ERROR) ? 8'h16 : 8'(8'h10 + unit);
+    counter = counter_number(unit, (kind == SWEEP_FIRE) ? SWEEP_INDEX : SWEEP_INDEX + 1);
+    if (write) begin
+      case (kind)
+        SWEEP_FIRE:         void'(issue(unit, OP_INCREMENT, counter, 40'd1));
+        SWEEP_APPEND_ERROR: void'(append(unit, counter, 40'd100));
+        default:            sink_owed[unit]++;
+      endcase
+      wait_quiet();
+      held = 0;
+    end else if (kind == SWEEP_OVERFLOW) begin
+      clear_write(node, address);
+      held = 0;
+    end else begin
+      read_register(node, address, held);
+    end
+
+    ring_phase_wait(start);
+    fork
+      if (write) begin
+        clear_write(node, address);
+      end else begin
+        ring_access(node, 1'b0, address, '0, reply_data, status);
+      end
+      begin
+        case (kind)
+          SWEEP_FIRE:         void'(issue(unit, OP_INCREMENT, counter, 40'd1, 12'h0, CHECK_EXACT,
+                                          start + longint'(offset)));
+          SWEEP_APPEND_ERROR: void'(issue(unit, OP_APPEND, counter, 40'd100, 12'(offset), CHECK_EXACT,
+                                          start + longint'(offset)));
+          default: begin
+            while (cycle < start + longint'(offset)) begin
+              @(negedge clk);
+            end
+            sink_owed[unit]++;
+          end
+        endcase
+      end
+    join
+    wait_quiet();
+    if (write) begin
+      read_register(node, address, reply_data);
+    end else if (status != 0) begin
+      fail($sformatf("sweep read node %0d address 0x%02h status %0d", node, address, status));
+    end
+    if (kind == SWEEP_OVERFLOW) begin
+      if (reply_data[3:0] != 4'(FIRE_CREDITS)) begin
+        fail($sformatf("fire%0d credit count %0d, expected %0d", unit, reply_data[3:0], FIRE_CREDITS));
+      end
+      reply_data = 32'(reply_data[4]);
+    end
+    result = reply_data - held;
+  endtask
+
+  task automatic clear_sweep(input sweep_kind_t kind, input int unit, input int first, input int last,
+                             input int coarse);
+    logic [31:0] result;
+    int          write_step;
+    int          read_step;
+    int          zeros;
+    int          ones;
+    string       line;
+
+    // appended thresholds for two fires a trial
+    if (kind == SWEEP_FIRE) begin
+      for (int threshold = 240; threshold >= 1; threshold--) begin
+        void'(append(unit, counter_number(unit, SWEEP_INDEX), 40'(threshold)));
+      end
+    end else if (kind == SWEEP_APPEND_ERROR) begin
+      poison(unit, SWEEP_INDEX + 1);
+    end
+    wait_quiet();
+
+    // coarse pass for the step, then every cycle around it
+    write_step = -1;
+    line       = "";
+    for (int offset = first; offset <= last && write_step < 0; offset += coarse) begin
+      sweep_trial(kind, unit, 1'b1, offset, result);
+      line = {line, $sformatf(" %0d:%0d", offset, result)};
+      if (result > 1) begin
+        fail($sformatf("sweep %s unit %0d offset %0d reads %0d", kind.name(), unit, offset, result));
+      end else if (result == 1) begin
+        write_step = offset;
+      end
+    end
+    $display("clear sweep %s unit %0d coarse:%s", kind.name(), unit, line);
+    if (write_step <= first) begin
+      fail($sformatf("sweep %s unit %0d found no step from 0 to 1 in offsets %0d to %0d", kind.name(), unit,
+                     first, last));
+      return;
+    end
+
+    zeros = 0;
+    ones  = 0;
+    line  = "";
+    for (int offset = write_step - coarse; offset <= write_step + 2; offset++) begin
+      sweep_trial(kind, unit, 1'b1, offset, result);
+      line = {line, $sformatf(" %0d:%0d", offset, result)};
+      if (result > 1) begin
+        fail($sformatf("sweep %s unit %0d offset %0d reads %0d", kind.name(), unit, offset, result));
+      end else if (result == 1 && ones == 0) begin
+        write_step = offset;
+        ones++;
+      end else if (result == 1) begin
+        ones++;
+      end else if (ones > 0) begin
+        fail($sformatf("sweep %s unit %0d offset %0d reads 0 after a 1", kind.name(), unit, offset));
+      end else begin
+        zeros++;
+      end
+    end
+    $display("clear sweep %s unit %0d fine:%s", kind.name(), unit, line);
+    if (zeros == 0 || ones == 0) begin
+      fail($sformatf("sweep %s unit %0d: %0d zeros and %0d ones around offset %0d", kind.name(), unit, zeros, ones,
+                     write_step));
+    end
+
+    // the read that misses the event of its access cycle
+    read_step = -1;
+    line      = "";
+    for (int offset = write_step - 3; offset <= write_step + 1; offset++) begin
+      sweep_trial(kind, unit, 1'b0, offset, result);
+      line = {line, $sformatf(" %0d:%0d", offset, result)};
+      if (result > 1) begin
+        fail($sformatf("read sweep %s unit %0d offset %0d saw %0d events", kind.name(), unit, offset, result));
+      end else if (result == 0 && read_step < 0) begin
+        read_step = offset;
+      end else if (result == 1 && read_step >= 0) begin
+        fail($sformatf("read sweep %s unit %0d offset %0d saw the event after a miss", kind.name(), unit, offset));
+      end
+    end
+    $display("clear sweep %s unit %0d read:%s", kind.name(), unit, line);
+    if (read_step != write_step - 1) begin
+      fail($sformatf("sweep %s unit %0d: the clear keeps events from offset %0d, a read misses them from %0d",
+                     kind.name(), unit, write_step, read_step));
+    end
+  endtask
+
+  // overflow flags, the credit count going on as before
+  task automatic clear_overflow_flags();
+    for (int f = 0; f < FIRE_PORTS; f++) begin
+      sink_owed[f]++;
+    end
+    wait_quiet();
+    for (int f = 0; f < FIRE_PORTS; f++) begin
+      expect_register(0, 8'(8'h10 + f), 32'h18, "after a credit at 8");
+    end
+    for (int f = 0; f < FIRE_PORTS; f++) begin
+      clear_write(0, 8'(8'h10 + f));
+      sink_overflow[f] = 1'b0;
+      expect_register(0, 8'(8'h10 + f), 32'h08, "after its clear");
+      expect_register(0, 8'(8'h10 + 1 - f), (f == 0) ? 32'h18 : 32'h08, "after the other port's clear");
+    end
+
+    // words held by the command engine take credits, which then come back
+    for (int f = 0; f < FIRE_PORTS; f++) begin
+      sink_hold[f] = 1'b1;
+      make_fires(f, 26, 3 + f);
+      cycles(20);
+      expect_register(0, 8'(8'h10 + f), 32'(FIRE_CREDITS - 3 - f), "with words held");
+      sink_hold[f] = 1'b0;
+      wait_quiet();
+      expect_register(0, 8'(8'h10 + f), 32'h08, "after the words drained");
+      sink_owed[f]++;
+      wait_quiet();
+      expect_register(0, 8'(8'h10 + f), 32'h18, "after another credit at 8");
+      clear_write(0, 8'(8'h10 + f));
+      sink_overflow[f] = 1'b0;
+    end
+    expect_register(0, 8'h10, 32'h08, "after both clears");
+    expect_register(0, 8'h11, 32'h08, "after both clears");
+  endtask
+
+  // read-only and unlisted registers answer 2 and change nothing
+  task automatic check_read_only();
+    logic [31:0] expected [EVENT_REGISTERS];
+    logic [31:0] data;
+    logic [7:0]  unlisted [$];
+
+    clear_write(0, 8'h00, 2);
+    clear_write(0, 8'h12, 2);
+    ring_expect(0, 8'h00, ID_VALUE);
+    ring_expect(0, 8'h12, 32'hf);
+    unlisted = '{8'h02, 8'h0f, 8'h13, 8'h18, 8'h7f, 8'hff};
+    foreach (unlisted[i]) begin
+      clear_write(0, unlisted[i], 2);
+    end
+    expect_register(0, 8'h10, 32'h08, "after writes to other spine registers");
+    expect_register(0, 8'h11, 32'h08, "after writes to other spine registers");
+
+    for (int b = 0; b < BANKS; b++) begin
+      make_fires(b, 27, 1 + b);
+      read_events(b, expected);
+      clear_write(b + 1, 8'h10, 2);
+      clear_write(b + 1, 8'h18, 2);
+      ring_expect(b + 1, 8'h10, 32'h1);
+      ring_expect(b + 1, 8'h18, 32'(model.free_entries(b)));
+      unlisted = '{8'h00, 8'h02, 8'h0f, 8'h19, 8'h20, 8'hff};
+      foreach (unlisted[i]) begin
+        clear_write(b + 1, unlisted[i], 2);
+      end
+      compare_events(b, expected, "after writes to read-only and unlisted registers");
+    end
+
+    for (int node = 0; node <= BANKS; node++) begin
+      data = random32();
+      ring_write_expect(node, 8'h01, data);
+      ring_expect(node, 8'h01, data);
+    end
+  endtask
+
+  // Clearing writes around a core reset. The overflow flags are set during
+  // the sweep, since link_up rises early in it, so a write that is answered
+  // 1 must leave the flag set and a write answered 0 must clear it.
+  task automatic clear_around_core_reset();
+    logic [47:0] reply;
+    bit          returned;
+    int          ring_cycles;
+    int          status;
+    int          not_ready;
+    int          served;
+    logic [31:0] data;
+
+    // during the reset
+    make_fires(1, 28, 2);
+    @(negedge clk);
+    #0.3;
+    rst_n = 1'b0;
+    for (int node = 1; node <= BANKS; node++) begin
+      clear_write(node, 8'h17, 1);
+    end
+    ring_access(0, 1'b1, 8'h10, 32'h0, data, status);
+    if (status != 1) begin
+      fail($sformatf("clearing write to fire0_credit during a core reset: status %0d", status));
+    end
+    rst_n = 1'b1;
+    wait_ready();
+    cycles(20);
+
+    // in flight as the reset arrives, the reset zeroing the register either way
+    for (int k = 0; k < 12; k++) begin
+      make_fires(k % BANKS, 28, 2);
+      fork
+        ring_transfer(ring_frame(1'b1, 1 + k % BANKS, 1'b0, 8'h17, 32'h0), 0, RING_TIMEOUT, reply, returned,
+                      ring_cycles);
+        begin
+          #(0.37 + 4.0 * RING_PERIOD_NS * k);
+          rst_n = 1'b0;
+          #(RESET_MINIMUM_NS);
+          rst_n = 1'b1;
+        end
+      join
+      if (!returned || !reply[3] || reply[2:1] > 2'd1) begin
+        fail($sformatf("clearing write with a core reset %0d ring cycles into it: header 0x%02h", 4 * k,
+                       reply[7:0]));
+      end
+      wait_ready();
+      expect_register(1 + k % BANKS, 8'h17, 32'd0, "after a core reset across its clear");
+    end
+
+    // in the sweep and the first accesses after it
+    not_ready = 0;
+    served    = 0;
+    for (int k = 0; k < 48; k += 3) begin
+      @(negedge clk);
+      #0.137;
+      rst_n = 1'b0;
+      #(RESET_MINIMUM_NS);
+      rst_n = 1'b1;
+      wait (sink_credits[k % 2] == FIRE_CREDITS);
+      @(negedge clk);
+      sink_owed[k % 2]++;
+      repeat (k) @(posedge ring_clk);
+      ring_transfer(ring_frame(1'b1, 0, 1'b0, 8'(8'h10 + k % 2), 32'h0), 0, RING_TIMEOUT, reply, returned,
+                    ring_cycles);
+      status = int'(reply[2:1]);
+      wait_ready();
+      cycles(10);
+      if (!returned || !reply[3] || status > 1) begin
+        fail($sformatf("clearing write %0d ring cycles into the sweep: header 0x%02h", k, reply[7:0]));
+      end else if (status == 1) begin
+        not_ready++;
+        expect_register(0, 8'(8'h10 + k % 2), 32'h18, "after a write answered core not ready");
+      end else begin
+        served++;
+        expect_register(0, 8'(8'h10 + k % 2), 32'h08, "after a write served right after the sweep");
+      end
+      sink_overflow[k % 2] = 1'b0;
+      clear_write(0, 8'(8'h10 + k % 2));
+    end
+    $display("clearing writes around the sweep: %0d answered core not ready, %0d served", not_ready, served);
+    if (not_ready == 0 || served == 0) begin
+      fail("the clearing writes around the sweep did not reach both sides of its end");
+    end
+
+    // the first access after the sweep clears
+    core_reset();
+    wait_ready();
+    make_fires(2, 28, 3);
+    clear_write(3, 8'h17);
+    expect_register(3, 8'h17, 32'd0, "after the first write after the sweep");
+  endtask
+
+  // Ring resets across a clearing write, from the first byte to the request
+  // crossing into the core: the register reads as before or zero.
+  task automatic clear_across_ring_reset();
+    logic [47:0] reply;
+    bit          returned;
+    int          ring_cycles;
+    logic [31:0] earlier;
+    logic [31:0] later;
+    logic [31:0] again;
+    int          unchanged;
+    int          cleared;
+
+    unchanged = 0;
+    cleared   = 0;
+    for (int k = 0; k < 20; k++) begin
+      make_fires(0, 29, 1 + k % 3);
+      read_register(1, 8'h17, earlier);
+      fork
+        ring_transfer(ring_frame(1'b1, 1, 1'b0, 8'h17, random32()), 0, 80, reply, returned, ring_cycles);
+        begin
+          repeat (1 + k) @(posedge ring_clk);
+          #0.91;
+          ring_rst_n   = 1'b0;
+          ring_aborted = 1'b1;
+          #(RESET_MINIMUM_NS);
+          ring_rst_n = 1'b1;
+        end
+      join
+      wait (ring_rst_n == 1'b1);
+      repeat (8) @(posedge ring_clk);
+      ring_received.delete();
+      read_register(1, 8'h17, later);
+      if (later == earlier) begin
+        unchanged++;
+      end else if (later == 0) begin
+        cleared++;
+      end else begin
+        fail($sformatf("fire_count %0d after a ring reset %0d ring cycles into its clear, was %0d", later, 1 + k,
+                       earlier));
+      end
+      ring_write_expect(1, 8'h01, 32'h3c00_0000 + 32'(k));
+      ring_expect(1, 8'h01, 32'h3c00_0000 + 32'(k));
+      read_register(1, 8'h17, again);
+      if (again != later) begin
+        fail($sformatf("fire_count %0d after a later frame, was %0d after the ring reset", again, later));
+      end
+      clear_write(1, 8'h17);
+      expect_register(1, 8'h17, 32'd0, "after the write sent again");
+    end
+    $display("ring resets across a clearing write: %0d left the register, %0d cleared it", unchanged, cleared);
+    if (unchanged == 0 || cleared == 0) begin
+      fail("the ring resets did not land on both sides of the clear");
+    end
+  endtask
+
+  task automatic test_clears();
+    int first_entry;
+
+    ring_phase_period = phase_period();
+    ring_phase_origin = -1.0;
+    find_first_entry(first_entry);
+    clear_bank_counters(first_entry);
+    core_reset();
+    wait_ready();
+
+    check_read_only();
+    clear_overflow_flags();
+    clear_sweep(SWEEP_FIRE, 0, 0, 600, 8);
+    clear_sweep(SWEEP_APPEND_ERROR, 3, 0, 600, 8);
+    for (int f = 0; f < FIRE_PORTS; f++) begin
+      clear_sweep(SWEEP_OVERFLOW, f, 0, 600, 8);
+      clear_write(0, 8'(8'h10 + f));
+      sink_overflow[f] = 1'b0;
+    end
+    clear_around_core_reset();
+    clear_across_ring_reset();
+
+    // counters follow the bench again from here
+    core_reset();
+    wait_ready();
+    private_traffic(100, 10);
+    finish_traffic();
+  endtask
+
   // slot allocation run
 
   function automatic int planned(input int port, input logic [1:0] opcode, input int counter, input longint at,
@@ -3573,12 +4327,22 @@
       "lists":    test_lists();
       "errors":   test_errors();
       "resets":   test_resets();
-      "ring":     test_ring();
+      "ring": begin
+        test_ring();
+        // the sign-off bench takes twelve runs, so the clears follow the ring run
+        if ($test$plusargs("clears")) begin
+          wait_quiet();
+          core_reset();
+          wait_ready();
+          test_clears();
+        end
+      end
       "turns":    test_turns();
       "saturate": test_saturate();
       "allocation": test_allocation();
       "hold_fall": test_hold_fall();
       "reset_grants": test_reset_grants();
+      "clears":   test_clears();
       default:    fail($sformatf("unknown test %s", test_name));
     endcase
     wait_quiet();
