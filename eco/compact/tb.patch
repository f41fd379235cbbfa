--- a/tb/tce_tb.sv
+++ b/tb/tce_tb.sv
@@ -2008,6 +2008,99 @@
     end
     wait_quiet();
     ring_expect(2, 8'h18, 32'(model.free_entries(1)));
+
+    // the bench is held to twelve runs, so this run also takes the window fill case
+    window_fill_case();
+  endtask
+
+  // hazard window fill
+
+  localparam int FILL_BANK     = 3;
+  localparam int FILL_COUNTERS = 6;
+  localparam int FILL_DEPTH    = 4;
+
+  // each port owns its counters, so the model's order is the grant order
+  function automatic int fill_counter(input int port, input int slot);
+    return counter_number(FILL_BANK, 128 + PORTS * slot + port);
+  endfunction
+
+  // The window entry of a counter lives from its lookup to its landed write,
+  // so a stream of distinct counters one slot apart keeps three entries
+  // valid. A counter that comes back two slots later must hit its entry.
+  task automatic fill_resident_burst(input int port, input int lead, input int length);
+    int resident;
+    int other;
+    resident = fill_counter(port, lead);
+    for (int k = 0; k < lead; k++) begin
+      void'(issue(port, OP_FETCH_ADD, fill_counter(port, k), 40'd1));
+    end
+    for (int k = 0; k < length; k++) begin
+      void'(issue(port, OP_FETCH_ADD, resident, 40'(random_range(1, 9))));
+      other = fill_counter(port, lead + 1 + k % (FILL_COUNTERS - lead - 1));
+      void'(issue(port, chance(50) ? OP_INCREMENT : OP_FETCH_ADD, other, 40'd2));
+    end
+    wait_quiet();
+  endtask
+
+  task automatic window_fill_case();
+    logic [39:0] shadow [COUNTERS];
+    logic [39:0] amount;
+    int          counter;
+    int          errors_before;
+    string       name;
+    name          = $sformatf("window_fill bank %0d", FILL_BANK);
+    errors_before = error_count;
+    wait_quiet();
+    $display("%s: starts in cycle %0d", name, cycle);
+    for (int c = 0; c < COUNTERS; c++) begin
+      shadow[c] = model.count[c];
+    end
+
+    // long lists, every port on one bank, each op on another counter
+    for (int depth = 0; depth < FILL_DEPTH; depth++) begin
+      for (int slot = 0; slot < FILL_COUNTERS; slot++) begin
+        for (int p = 0; p < PORTS; p++) begin
+          counter = fill_counter(p, slot);
+          void'(append(p, counter, saturating_add(shadow[counter], 40'(random_range(20, 400)))));
+        end
+      end
+    end
+
+    // adds that pop, with inserts and reads between them
+    for (int round = 0; round < 6; round++) begin
+      for (int slot = 0; slot < FILL_COUNTERS; slot++) begin
+        for (int p = 0; p < PORTS; p++) begin
+          counter = fill_counter(p, slot);
+          case ((round + slot + p) % 4)
+            0, 1: begin
+              amount = 40'(random_range(1, 40));
+              void'(issue(p, (round + slot + p) % 4 == 0 ? OP_INCREMENT : OP_FETCH_ADD, counter, amount));
+              shadow[counter] = saturating_add(shadow[counter], amount);
+            end
+            2: void'(append(p, counter, saturating_add(shadow[counter], 40'(random_range(1, 120)))));
+            default: void'(issue(p, OP_FETCH_ADD, counter, 40'd0));
+          endcase
+        end
+      end
+    end
+    wait_quiet();
+
+    // one port alone, its resident counter entering with zero to two other entries valid
+    for (int p = 0; p < PORTS; p++) begin
+      for (int lead = 0; lead < 3; lead++) begin
+        fill_resident_burst(p, lead, 12);
+      end
+    end
+
+    // drain every list
+    for (int slot = 0; slot < FILL_COUNTERS; slot++) begin
+      for (int p = 0; p < PORTS; p++) begin
+        void'(issue(p, OP_INCREMENT, fill_counter(p, slot), 40'd2000));
+      end
+    end
+    wait_quiet();
+    ring_expect(FILL_BANK + 1, 8'h18, 32'(model.free_entries(FILL_BANK)));
+    case_verdict(name, errors_before);
   endtask
 
   // locate the first entry that the free list hands out, one address bit per reset, through pop parity
@@ -3579,6 +3672,7 @@
       "allocation": test_allocation();
       "hold_fall": test_hold_fall();
       "reset_grants": test_reset_grants();
+      "window_fill": window_fill_case();
       default:    fail($sformatf("unknown test %s", test_name));
     endcase
     wait_quiet();
