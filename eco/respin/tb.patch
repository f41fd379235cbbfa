--- a/tb/tce_tb.sv
+++ b/tb/tce_tb.sv
@@ -189,6 +189,14 @@ module tce_tb;
   real         window_start_ns;
   real         window_end_ns;
 
+  bit          steady_armed;
+  longint      steady_start;
+  longint      steady_end;
+  int          steady_increments [BANKS];
+  int          steady_appends [BANKS];
+  int          steady_fires [BANKS];
+  longint      steady_last [BANKS];
+
   bit          shared_counter [COUNTERS];
   int          shared_units [COUNTERS][PORTS];
   logic [39:0] shared_thresholds [COUNTERS][$];
@@ -368,6 +376,14 @@ module tce_tb;
         && (operations[id].opcode == OP_INCREMENT || operations[id].opcode == OP_FETCH_ADD)) begin
       window_accepts++;
     end
+    if (steady_armed && steady_start >= 0 && cycle >= steady_start && cycle < steady_end) begin
+      if (operations[id].opcode == OP_INCREMENT) begin
+        steady_increments[operations[id].counter % BANKS]++;
+      end else if (operations[id].opcode == OP_APPEND) begin
+        steady_appends[operations[id].counter % BANKS]++;
+      end
+      steady_last[operations[id].counter % BANKS] = cycle;
+    end
 
     if (operations[id].check == CHECK_SHARED) begin
       model.apply(-1, operations[id].opcode, operations[id].counter, operations[id].operand,
@@ -500,6 +516,9 @@ module tce_tb;
     error   = fire_data[port][0];
     bank    = counter % BANKS;
     bank_fires[bank]++;
+    if (steady_armed && steady_start >= 0 && cycle >= steady_start && cycle < steady_end) begin
+      steady_fires[bank]++;
+    end
     if (turn_logging[port]) begin
       turn_banks[port].push_back(bank);
     end
@@ -1655,6 +1674,54 @@ module tce_tb;
     end
   endtask
 
+  // The random run's rate: uniform increments of private counters on four
+  // saturated ports, counted over a window of RANDOM_WINDOW_CYCLES that opens
+  // RANDOM_WARMUP_CYCLES after the ports fill and closes with every port still
+  // holding requests. The shared counters' appends are linked in before the
+  // ports fill. Over 400,000 cycles the rate spreads by about 0.002 between
+  // seeds.
+  localparam int RANDOM_SETTLE_CYCLES = 300;
+  localparam int RANDOM_WARMUP_CYCLES = 2000;
+  localparam int RANDOM_WINDOW_CYCLES = 400_000;
+  localparam int RANDOM_QUEUE         = 4;
+
+  task automatic random_rate_window();
+    int     counter;
+    longint open_cycle;
+    longint close_cycle;
+    longint accepted_open;
+    bit     opened;
+    cycles(RANDOM_SETTLE_CYCLES);
+    open_cycle    = cycle + RANDOM_WARMUP_CYCLES;
+    close_cycle   = open_cycle + RANDOM_WINDOW_CYCLES;
+    accepted_open = 0;
+    opened        = 1'b0;
+    while (cycle < close_cycle) begin
+      for (int p = 0; p < PORTS; p++) begin
+        while (port_queue[p].size() < RANDOM_QUEUE) begin
+          do begin
+            counter = random_below(COUNTERS);
+          end while (shared_counter[counter]);
+          void'(issue(p, OP_INCREMENT, counter, 40'(random_range(1, 100))));
+        end
+      end
+      if (!opened && cycle >= open_cycle) begin
+        if (cycle != open_cycle) begin
+          fail($sformatf("random window opened at cycle %0d, not %0d", cycle, open_cycle));
+        end
+        accepted_open = accepted_total;
+        opened        = 1'b1;
+      end
+      @(negedge clk);
+    end
+    if (!opened || cycle != close_cycle) begin
+      fail($sformatf("random window closed at cycle %0d, not %0d", cycle, close_cycle));
+    end
+    $display("FIGURE random_updates_per_cycle %0.4f",
+             real'(accepted_total - accepted_open) / real'(RANDOM_WINDOW_CYCLES));
+    wait_ports();
+  endtask
+
   task automatic test_random(input int gap_percent);
     longint accepted_before;
     longint first;
@@ -1681,22 +1748,26 @@ module tce_tb;
     for (int p = 0; p < PORTS; p++) begin
       port_gap_percent[p] = gap_percent;
     end
-    accepted_before    = accepted_total;
-    first_accept_cycle = -1;
-    for (int n = 0; n < 1000; n++) begin
-      for (int p = 0; p < PORTS; p++) begin
-        do begin
-          counter = random_below(COUNTERS);
-        end while (shared_counter[counter]);
-        void'(issue(p, OP_INCREMENT, counter, 40'(random_range(1, 100))));
+    if (gap_percent == 0) begin
+      random_rate_window();
+    end else begin
+      accepted_before    = accepted_total;
+      first_accept_cycle = -1;
+      for (int n = 0; n < 1000; n++) begin
+        for (int p = 0; p < PORTS; p++) begin
+          do begin
+            counter = random_below(COUNTERS);
+          end while (shared_counter[counter]);
+          void'(issue(p, OP_INCREMENT, counter, 40'(random_range(1, 100))));
+        end
       end
+      while (first_accept_cycle < 0) begin
+        @(negedge clk);
+      end
+      first = first_accept_cycle;
+      wait_ports();
+      report_rate("random_updates_per_cycle", accepted_total - accepted_before, first, last_accept_cycle);
     end
-    while (first_accept_cycle < 0) begin
-      @(negedge clk);
-    end
-    first = first_accept_cycle;
-    wait_ports();
-    report_rate("random_updates_per_cycle", accepted_total - accepted_before, first, last_accept_cycle);
     wait_quiet();
 
     // every opcode, shared counters too
@@ -3838,6 +3909,454 @@ module tce_tb;
     finish_traffic();
   endtask
 
+  // ninth credit around a word
+
+  localparam int CREDIT_INDEX    = 340;
+  localparam int CREDIT_LEAD     = 16;
+  localparam int CREDIT_EARLIEST = -6;
+  localparam int CREDIT_LATEST   = 1;
+  localparam int CREDIT_TRIALS   = 3;
+
+  // the command engine keeps the word of one append of threshold 0, so a
+  // pulse offset cycles from the word is a ninth credit. Up to the word's own
+  // cycle it finds 8 and sets the flag, and from the cycle after it counts.
+  task automatic credit_round(input int port, input longint delay, input int offset, output int measured,
+                              output logic [31:0] value);
+    int          bank;
+    int          counter;
+    longint      start;
+    longint      pulse;
+    logic [31:0] expected;
+
+    bank    = port;
+    counter = counter_number(bank, CREDIT_INDEX);
+    expect_register(0, 8'(8'h10 + port), 32'h08, "before a credit round");
+
+    sink_hold[port]       = 1'b1;
+    tracked_counter[bank] = counter;
+    tracked_fires[bank]   = 0;
+    start = cycle + CREDIT_LEAD;
+    pulse = start + delay + longint'(offset);
+    void'(issue(bank, OP_APPEND, counter, 40'd0, 12'(next_action[counter]), CHECK_EXACT, start));
+    next_action[counter] = (next_action[counter] + 1) % 4096;
+
+    // owed here, driven at the next edge and sampled at the one after
+    while (cycle < pulse - 2) begin
+      @(negedge clk);
+    end
+    sink_owed[port]++;
+    wait_quiet();
+    tracked_counter[bank] = -1;
+    if (tracked_fires[bank] != 1) begin
+      fail($sformatf("fire%0d sent %0d words for one append of threshold 0", port, tracked_fires[bank]));
+    end
+    measured = int'(pulse - tracked_first[bank]);
+
+    expected = (measured <= -1) ? 32'h17 : 32'h08;
+    read_register(0, 8'(8'h10 + port), value);
+    if (value !== expected) begin
+      fail($sformatf("fire%0d credit %0d cycles from its word: count %0d flag %0d, expected count %0d flag %0d",
+                     port, measured, value[3:0], value[4], expected[3:0], expected[4]));
+    end
+
+    // the held word's credit then finds 8 in every round
+    sink_hold[port] = 1'b0;
+    wait_quiet();
+    expect_register(0, 8'(8'h10 + port), 32'h18, "after the held word drained");
+    clear_write(0, 8'(8'h10 + port));
+    sink_overflow[port] = 1'b0;
+  endtask
+
+  task automatic credit_around_word(input int port);
+    int          bank;
+    int          counter;
+    longint      start;
+    longint      delay;
+    int          measured;
+    logic [31:0] value;
+    string       line;
+
+    // word delay, without a pulse
+    bank    = port;
+    counter = counter_number(bank, CREDIT_INDEX);
+    expect_register(0, 8'(8'h10 + port), 32'h08, "before the credit rounds");
+    sink_hold[port]       = 1'b1;
+    tracked_counter[bank] = counter;
+    tracked_fires[bank]   = 0;
+    start = cycle + CREDIT_LEAD;
+    void'(issue(bank, OP_APPEND, counter, 40'd0, 12'(next_action[counter]), CHECK_EXACT, start));
+    next_action[counter] = (next_action[counter] + 1) % 4096;
+    wait_quiet();
+    tracked_counter[bank] = -1;
+    delay = tracked_first[bank] - start;
+    expect_register(0, 8'(8'h10 + port), 32'h07, "with one word held");
+    sink_hold[port] = 1'b0;
+    wait_quiet();
+
+    // a round whose word moved is judged at the distance it had, and its offset is tried again
+    line = "";
+    for (int offset = CREDIT_EARLIEST; offset <= CREDIT_LATEST; offset++) begin
+      measured = offset - 1;
+      for (int trial = 0; trial < CREDIT_TRIALS && measured != offset; trial++) begin
+        credit_round(port, delay, offset, measured, value);
+        line = {line, $sformatf(" %0d:%02h", measured, value[4:0])};
+      end
+      if (measured != offset) begin
+        fail($sformatf("fire%0d credit never fell %0d cycles from its word", port, offset));
+      end
+    end
+    $display("credit at 8 around a word, fire%0d, word %0d cycles after the request:%s", port, delay, line);
+  endtask
+
+  task automatic test_credits();
+    for (int f = 0; f < FIRE_PORTS; f++) begin
+      credit_around_word(f);
+    end
+  endtask
+
+  // an append queued behind a pop that finds its counter uncorrectable
+
+  localparam int QUEUED_INDEX   = 40;
+  localparam int QUEUED_WALKED  = 41;
+  localparam int QUEUED_LENGTH  = 40;
+  localparam int QUEUED_OFFSETS = 40;
+
+  // +25 reaches E1 at 10 and E2 at 20 of counter X, and an append of 100
+  // follows it on the same port. In half the rounds an append ahead of them
+  // walks a list of 40 entries on another counter, so the pop of E2 waits
+  // while X's writes land.
+  // A double-bit fault lands in X's word some cycles after the +25 is taken.
+  // When the pop of E2 finds it, E2 is lost, and the append, answered without
+  // error, must be fired with error set.
+  task automatic queued_poison_round(input int offset, input bit walk, output bit popped_fault);
+    int          counter;
+    int          update;
+    int          waiting;
+    int          first_fires;
+    int          second_fires;
+    int          append_fires;
+    int          append_errors;
+    logic [11:0] append_action;
+    counter        = counter_number(0, QUEUED_INDEX);
+    append_action  = 12'h1a0;
+    popped_fault   = 1'b0;
+    core_reset();
+    wait_ready();
+    void'(issue(0, OP_APPEND, counter, 40'd10, 12'h101));
+    void'(issue(0, OP_APPEND, counter, 40'd20, 12'h102));
+    void'(issue(0, OP_APPEND, counter, 40'd30, 12'h103));
+    for (int k = QUEUED_LENGTH; k >= 1; k--) begin
+      void'(append(0, counter_number(0, QUEUED_WALKED), 40'(k)));
+    end
+    wait_quiet();
+
+    captured[counter] = 1'b1;
+    captured_fires.delete();
+    model.lose_list(counter);
+    keep_awake(0, 3, 240);
+    if (walk) begin
+      void'(append(0, counter_number(0, QUEUED_WALKED), 40'd1000));
+    end
+    update  = issue(0, OP_INCREMENT, counter, 40'd25, 12'h0, CHECK_NONE, cycle + 8);
+    waiting = issue(0, OP_APPEND, counter, 40'd100, append_action, CHECK_NONE, cycle + 8);
+    while (!operations[update].accepted) begin
+      @(negedge clk);
+    end
+    while (cycle < operations[update].accept_cycle + longint'(offset)) begin
+      @(negedge clk);
+    end
+    corrupt_counter(counter, 128'h3);
+    wait_done(waiting);
+    wait_quiet();
+
+    first_fires   = 0;
+    second_fires  = 0;
+    append_fires  = 0;
+    append_errors = 0;
+    foreach (captured_fires[i]) begin
+      if (captured_fires[i].action == 12'h101) first_fires++;
+      if (captured_fires[i].action == 12'h102) second_fires++;
+      if (captured_fires[i].action == append_action) begin
+        append_fires++;
+        append_errors += captured_fires[i].error;
+      end
+    end
+    if (operations[waiting].response_error) begin
+      if (append_fires != 0) begin
+        fail($sformatf("offset %0d: the append answered with error fired", offset));
+      end
+    end else if (first_fires == 1 && second_fires == 0) begin
+      popped_fault = 1'b1;
+      if (append_fires != 1 || append_errors != 1) begin
+        fail($sformatf("offset %0d: the pop of E2 found the fault, and the append answered without error fired %0d times, %0d with error set",
+                       offset, append_fires, append_errors));
+      end
+    end else if (append_fires != append_errors || append_fires > 1) begin
+      fail($sformatf("offset %0d: the append fired %0d times, %0d with error set", offset, append_fires,
+                     append_errors));
+    end
+    captured[counter] = 1'b0;
+  endtask
+
+  task automatic test_queued_poison();
+    bit popped_fault;
+    int popped_rounds;
+    popped_rounds = 0;
+    for (int walk = 0; walk < 2; walk++) begin
+      for (int offset = 0; offset < 2 * QUEUED_OFFSETS; offset += 2) begin
+        queued_poison_round(offset, walk[0], popped_fault);
+        popped_rounds += popped_fault;
+      end
+    end
+    $display("FIGURE queued_poison_rounds %0d", popped_rounds);
+    if (popped_rounds == 0) begin
+      fail("no offset put the fault between the append and the pop of E2");
+    end
+    core_reset();
+    wait_ready();
+  endtask
+
+  // an insert that shares its macro with a stream of later pops
+
+  localparam int STREAM_INDEX    = 10;
+  localparam int STREAM_FIRST    = 100;
+  localparam int STREAM_FILLER   = 200;
+  localparam int STREAM_LENGTH   = 100;
+
+  // Entries leave the swept free list in order, so every fourth one lies in
+  // trigger macro 0: the entry E of counter X, the head of each stream
+  // counter and the free head after the setup. Appending behind E while an
+  // increment reaches it, followed by a pop on each stream counter, puts a
+  // head read and a chain write into macro 0 in most cycles. E must still
+  // leave before the stream's fires are half done.
+  task automatic test_stream();
+    int     counter;
+    int     filler;
+    int     fires_before;
+    int     ahead;
+    counter = counter_number(0, STREAM_INDEX);
+    filler  = STREAM_FILLER;
+    for (int f = 0; f < FIRE_PORTS; f++) begin
+      sink_delay_min[f] = 1;
+      sink_delay_max[f] = 2;
+    end
+    void'(append(0, counter, 40'd100));
+    for (int j = 0; j <= STREAM_LENGTH; j++) begin
+      if (j > 0) begin
+        void'(append(0, counter_number(0, STREAM_FIRST + j - 1), 40'd1));
+      end
+      for (int k = 0; k < 3; k++) begin
+        void'(append(0, counter_number(0, filler), 40'd1000000));
+        filler++;
+      end
+    end
+    wait_quiet();
+
+    fires_before          = bank_fires[0];
+    tracked_counter[0]    = counter;
+    tracked_fires[0]      = 0;
+    void'(append(0, counter, 40'd200));
+    void'(issue(0, OP_INCREMENT, counter, 40'd150));
+    for (int j = 0; j < STREAM_LENGTH; j++) begin
+      void'(issue(0, OP_INCREMENT, counter_number(0, STREAM_FIRST + j), 40'd1));
+    end
+    while (tracked_fires[0] == 0) begin
+      @(negedge clk);
+    end
+    ahead = bank_fires[0] - fires_before - 1;
+    tracked_counter[0] = -1;
+    $display("FIGURE stream_fires_ahead %0d", ahead);
+    if (ahead >= STREAM_LENGTH / 2) begin
+      fail($sformatf("the entry reached by +150 left behind %0d of %0d later fires", ahead, STREAM_LENGTH));
+    end
+    wait_quiet();
+  endtask
+
+  // steady-state rates
+
+  typedef enum {STEADY_BEHIND_HEAD, STEADY_ALONE, STEADY_REPLACING, STEADY_REFILLED} steady_kind_t;
+
+  localparam int          STEADY_WARMUP            = 64;
+  localparam int          STEADY_FILL              = 16;
+  localparam int          STEADY_QUEUE             = 4;
+  localparam int          STEADY_FIRED_INDEX       = 10;
+  localparam int          STEADY_HEAD_INDEX        = 11;
+  localparam int          STEADY_ENTRIES           = 600;
+  localparam int          STEADY_REPLACED_INDEX    = 64;
+  localparam int          STEADY_REPLACED_COUNTERS = 128;
+  localparam int          STEADY_REFILLED_INDEX    = 12;
+  localparam logic [39:0] STEADY_REFILLED_COUNT    = 40'd5000;
+
+  logic [39:0] steady_shadow [COUNTERS];
+
+  function automatic int steady_rounds(input steady_kind_t kind);
+    case (kind)
+      STEADY_BEHIND_HEAD: return STEADY_ENTRIES;
+      STEADY_ALONE:       return COUNTERS / BANKS;
+      default:            return -1;
+    endcase
+  endfunction
+
+  // the window opens once the port queues have filled and the first fires
+  // have left. Appends alone fire nothing, and the 512 counters of a bank
+  // only just outlast their window, so they wait for the fill alone.
+  function automatic int steady_warmup(input steady_kind_t kind);
+    return (kind == STEADY_ALONE) ? STEADY_FILL : STEADY_WARMUP;
+  endfunction
+
+  // one round on the port, which feeds the bank of its own number
+  task automatic steady_round(input steady_kind_t kind, input int port, input int round);
+    int counter;
+    int previous;
+    case (kind)
+      STEADY_BEHIND_HEAD: begin
+        void'(append(port, counter_number(port, STEADY_HEAD_INDEX), 40'd2_000_000 - 40'(round + 1)));
+        void'(issue(port, OP_INCREMENT, counter_number(port, STEADY_FIRED_INDEX), 40'd1));
+      end
+      STEADY_ALONE: begin
+        void'(append(port, counter_number(port, round), 40'd1000 + 40'(round)));
+      end
+      STEADY_REPLACING: begin
+        counter = counter_number(port, STEADY_REPLACED_INDEX + round % STEADY_REPLACED_COUNTERS);
+        void'(append(port, counter, steady_shadow[counter] + 40'd1));
+        if (round > 0) begin
+          previous = counter_number(port, STEADY_REPLACED_INDEX + (round - 1) % STEADY_REPLACED_COUNTERS);
+          void'(issue(port, OP_INCREMENT, previous, 40'd1));
+          steady_shadow[previous] = steady_shadow[previous] + 40'd1;
+        end
+      end
+      default: begin
+        counter = counter_number(port, STEADY_REFILLED_INDEX);
+        void'(append(port, counter, steady_shadow[counter] + 40'd1));
+        void'(issue(port, OP_INCREMENT, counter, 40'd1));
+        steady_shadow[counter] = steady_shadow[counter] + 40'd1;
+      end
+    endcase
+  endtask
+
+  // a bound is in operations a cycle for each bank. A window that starts at
+  // any phase of a steady pattern holds at least rate x length - 1 of its
+  // operations, so each bound allows one operation for the phase.
+  task automatic steady_check(input string name, input string what, input int counts [BANKS], input real bound,
+                              input longint span [BANKS]);
+    real rate;
+    real lowest;
+    int  below;
+    int  slowest;
+    lowest  = 1.0;
+    below   = 0;
+    slowest = 0;
+    for (int b = 0; b < BANKS; b++) begin
+      rate = real'(counts[b]) / real'(span[b]);
+      $display("steady %s, bank %0d: %0d %s in %0d cycles, %0.3f a cycle", name, b, counts[b], what, span[b],
+               rate);
+      if (rate < lowest) begin
+        lowest  = rate;
+        slowest = b;
+      end
+      if (real'(counts[b]) < bound * real'(span[b]) - 1.0) begin
+        below++;
+      end
+    end
+    $display("FIGURE steady_%s_%s_per_cycle %0.3f", name, what, lowest);
+    if (below > 0) begin
+      fail($sformatf("steady %s: %0d banks below %0.3f %s a cycle, bank %0d at %0.3f", name, below, bound, what,
+                     slowest, lowest));
+    end
+  endtask
+
+  task automatic steady_case(input steady_kind_t kind, input string name, input int length, input real bound);
+    int     rounds [PORTS];
+    bit     exhausted [PORTS];
+    longint span [BANKS];
+    int     limit;
+
+    // credits back one or two cycles after each word
+    for (int f = 0; f < FIRE_PORTS; f++) begin
+      sink_delay_min[f] = 1;
+      sink_delay_max[f] = 2;
+    end
+    core_reset();
+    wait_ready();
+
+    // lists and counts that the case starts from
+    for (int c = 0; c < COUNTERS; c++) begin
+      steady_shadow[c] = model.count[c];
+    end
+    if (kind == STEADY_BEHIND_HEAD) begin
+      for (int b = 0; b < BANKS; b++) begin
+        for (int threshold = STEADY_ENTRIES; threshold >= 1; threshold--) begin
+          void'(append(b, counter_number(b, STEADY_FIRED_INDEX), 40'(threshold)));
+        end
+        void'(append(b, counter_number(b, STEADY_HEAD_INDEX), 40'd1_000_000));
+      end
+    end else if (kind == STEADY_REFILLED) begin
+      for (int b = 0; b < BANKS; b++) begin
+        void'(issue(b, OP_SET, counter_number(b, STEADY_REFILLED_INDEX), STEADY_REFILLED_COUNT));
+        steady_shadow[counter_number(b, STEADY_REFILLED_INDEX)] = STEADY_REFILLED_COUNT;
+      end
+    end
+    wait_quiet();
+
+    // keep every port busy until the window closes
+    for (int b = 0; b < BANKS; b++) begin
+      steady_increments[b] = 0;
+      steady_appends[b]    = 0;
+      steady_fires[b]      = 0;
+      steady_last[b]       = 0;
+    end
+    for (int p = 0; p < PORTS; p++) begin
+      rounds[p]    = 0;
+      exhausted[p] = 1'b0;
+    end
+    limit              = steady_rounds(kind);
+    first_accept_cycle = -1;
+    steady_start       = -1;
+    steady_end         = -1;
+    steady_armed       = 1'b1;
+    while (steady_start < 0 || cycle < steady_end) begin
+      for (int p = 0; p < PORTS; p++) begin
+        while (port_queue[p].size() < STEADY_QUEUE && (limit < 0 || rounds[p] < limit)) begin
+          steady_round(kind, p, rounds[p]);
+          rounds[p]++;
+        end
+        if (steady_start >= 0 && !exhausted[p] && rounds[p] == limit && port_queue[p].size() == 0
+            && port_current[p] < 0) begin
+          exhausted[p] = 1'b1;
+        end
+      end
+      if (steady_start < 0 && first_accept_cycle >= 0) begin
+        steady_start = first_accept_cycle + steady_warmup(kind);
+        steady_end   = steady_start + longint'(length);
+      end
+      @(negedge clk);
+    end
+    steady_armed = 1'b0;
+    wait_quiet();
+
+    // a bank whose supply ran out in the window is measured up to its last accept
+    for (int b = 0; b < BANKS; b++) begin
+      span[b] = exhausted[b] ? steady_last[b] - steady_start + 1 : longint'(length);
+    end
+    if (kind == STEADY_ALONE) begin
+      steady_check(name, "appends", steady_appends, bound, span);
+    end else begin
+      steady_check(name, "increments", steady_increments, bound, span);
+      steady_check(name, "fires", steady_fires, bound, span);
+    end
+  endtask
+
+  task automatic test_steady();
+    steady_case(STEADY_BEHIND_HEAD, "behind_head", 2000, 0.25);
+    steady_case(STEADY_ALONE, "alone", 2000, 0.25);
+    steady_case(STEADY_REPLACING, "replacing", 2000, 1.0 / 6.0);
+    steady_case(STEADY_REFILLED, "refilled", 4000, 1.0 / 8.0);
+    for (int f = 0; f < FIRE_PORTS; f++) begin
+      sink_delay_min[f] = 1;
+      sink_delay_max[f] = 3;
+    end
+  endtask
+
   // slot allocation run
 
   function automatic int planned(input int port, input logic [1:0] opcode, input int counter, input longint at,
@@ -4244,6 +4763,7 @@ module tce_tb;
     outputs_checked = 1'b0;
     exact_latency   = 1'b0;
     window_armed    = 1'b0;
+    steady_armed    = 1'b0;
     first_accept_cycle = -1;
     last_accept_cycle  = 0;
     accepted_total     = 0;
@@ -4324,8 +4844,26 @@ module tce_tb;
       "idle":     test_idle();
       "random":   test_random(0);
       "gaps":     test_random(30);
-      "lists":    test_lists();
-      "errors":   test_errors();
+      "lists": begin
+        test_lists();
+        if ($test$plusargs("steady")) begin
+          wait_quiet();
+          test_steady();
+        end
+        if ($test$plusargs("stream")) begin
+          wait_quiet();
+          core_reset();
+          wait_ready();
+          test_stream();
+        end
+      end
+      "errors": begin
+        test_errors();
+        if ($test$plusargs("queued")) begin
+          wait_quiet();
+          test_queued_poison();
+        end
+      end
       "resets":   test_resets();
       "ring": begin
         test_ring();
@@ -4337,12 +4875,24 @@ module tce_tb;
           test_clears();
         end
       end
-      "turns":    test_turns();
+      "turns": begin
+        test_turns();
+        if ($test$plusargs("credits")) begin
+          wait_quiet();
+          core_reset();
+          wait_ready();
+          test_credits();
+        end
+      end
       "saturate": test_saturate();
       "allocation": test_allocation();
       "hold_fall": test_hold_fall();
       "reset_grants": test_reset_grants();
       "clears":   test_clears();
+      "credits":  test_credits();
+      "steady":   test_steady();
+      "stream":   test_stream();
+      "queued":   test_queued_poison();
       default:    fail($sformatf("unknown test %s", test_name));
     endcase
     wait_quiet();
