--- a/rtl/tce_bank.sv
+++ b/rtl/tce_bank.sv
@@ -113,6 +113,7 @@
   ) u_intake (
     .clk                (gated_clk),
     .rst                (core_rst),
+    .test_mode          (test_mode),
     .op_valid           (op_valid),
     .op_data            (op_data),
     .internal_valid     (internal_valid),
@@ -239,6 +240,7 @@
   tce_list_manager u_list_manager (
     .clk                   (gated_clk),
     .rst                   (core_rst),
+    .test_mode             (test_mode),
     .sweep_active          (sweep_active),
     .sweep_address         (sweep_address),
     .hold_seen             (hold_seen),
--- a/rtl/tce_bank_intake.sv
+++ b/rtl/tce_bank_intake.sv
@@ -6,6 +6,7 @@
 ) (
   input  logic                clk,
   input  logic                rst,
+  input  logic                test_mode,
 
   input  logic                op_valid,
   input  logic [71:0]         op_data,
@@ -93,28 +94,61 @@
   assign lookup_id   = lookup_hit ? hit_id : free_id;
   assign window_busy = |entry_valid;
 
-  // pending writes of each entry
-  always_ff @(posedge clk) begin
-    for (int entry = 0; entry < HAZARD_DEPTH; entry++) begin
+  // Each entry has two clock gates below the root gate: one for its pending
+  // count and index, one for its counter state. Each enable is the load
+  // condition of its registers, and like the root gate it is held open in
+  // reset and in test mode.
+  for (genvar entry = 0; entry < HAZARD_DEPTH; entry++) begin : g_entry
+    logic           track_enable;
+    logic           track_clk;
+    logic           state_enable;
+    logic           state_clk;
+    logic [2:0]     pending;
+    logic [8:0]     index;
+    counter_state_t state;
+
+    assign track_enable = rst || (intake_valid && lookup_id == ID_WIDTH'(entry))
+                       || (retire_valid && retire_id == ID_WIDTH'(entry));
+    assign state_enable = rst || (window_write_valid && window_write_id == ID_WIDTH'(entry));
+
+    tce_clock_gate u_track_gate (
+      .clk       (clk),
+      .enable    (track_enable),
+      .test_mode (test_mode),
+      .gated_clk (track_clk)
+    );
+
+    tce_clock_gate u_state_gate (
+      .clk       (clk),
+      .enable    (state_enable),
+      .test_mode (test_mode),
+      .gated_clk (state_clk)
+    );
+
+    always_ff @(posedge track_clk) begin
       if (rst) begin
-        entry_pending[entry] <= 3'd0;
+        pending <= 3'd0;
       end else begin
-        entry_pending[entry] <= entry_pending[entry]
-                              + 3'(intake_valid && lookup_id == ID_WIDTH'(entry))
-                              - 3'(retire_valid && retire_id == ID_WIDTH'(entry));
+        pending <= pending + 3'(intake_valid && lookup_id == ID_WIDTH'(entry))
+                           - 3'(retire_valid && retire_id == ID_WIDTH'(entry));
       end
     end
-  end
 
-  always_ff @(posedge clk) begin
-    for (int entry = 0; entry < HAZARD_DEPTH; entry++) begin
+    always_ff @(posedge track_clk) begin
       if (intake_valid && !lookup_hit && free_id == ID_WIDTH'(entry)) begin
-        entry_index[entry] <= intake_op.index;
+        index <= intake_op.index;
       end
+    end
+
+    always_ff @(posedge state_clk) begin
       if (window_write_valid && window_write_id == ID_WIDTH'(entry)) begin
-        entry_state[entry] <= window_write_state;
+        state <= window_write_state;
       end
     end
+
+    assign entry_pending[entry] = pending;
+    assign entry_index[entry]   = index;
+    assign entry_state[entry]   = state;
   end
 
   // An identifier past the last entry reads zero. Indexing the array directly
--- a/rtl/tce_fire_queue.sv
+++ b/rtl/tce_fire_queue.sv
@@ -29,10 +29,28 @@
   assign send                = count != 5'd0 && (credits != 3'd0 || fire_credit);
   assign credits_outstanding = credits != 3'(tce_pkg::BANK_FIRE_CREDITS);
 
-  always_ff @(posedge clk) begin
-    if (push_valid) begin
-      storage[write_pointer[3:0]] <= push_word;
+  // a clock gate for each entry, opened by a push into it, in reset and in test mode
+  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
+    logic       entry_enable;
+    logic       entry_clk;
+    fire_word_t word;
+
+    assign entry_enable = rst || (push_valid && write_pointer[3:0] == 4'(entry));
+
+    tce_clock_gate u_gate (
+      .clk       (clk),
+      .enable    (entry_enable),
+      .test_mode (test_mode),
+      .gated_clk (entry_clk)
+    );
+
+    always_ff @(posedge entry_clk) begin
+      if (push_valid && write_pointer[3:0] == 4'(entry)) begin
+        word <= push_word;
+      end
     end
+
+    assign storage[entry] = word;
   end
 
   always_ff @(posedge clk) begin
--- a/rtl/tce_list_manager.sv
+++ b/rtl/tce_list_manager.sv
@@ -3,6 +3,7 @@
 (
   input  logic                  clk,
   input  logic                  rst,
+  input  logic                  test_mode,
 
   input  logic                  sweep_active,
   input  logic [7:0]            sweep_address,
@@ -108,20 +109,40 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (retire_item) begin
-      for (int slot = 0; slot < ITEM_DEPTH - 1; slot++) begin
-        items[slot] <= items[slot + 1];
-      end
-    end else begin
-      for (int slot = 0; slot < ITEM_DEPTH; slot++) begin
-        if (item_create_valid && first_free[slot]) begin
-          items[slot] <= item_create;
-        end else if (item_raise_valid && item_raise_select[slot] && item_raise_value > items[slot].highest) begin
-          items[slot].highest <= item_raise_value;
-        end
+  // A clock gate for each item, opened in the cycles in which the item
+  // shifts, is created or is raised, in reset and in test mode.
+  for (genvar slot = 0; slot < ITEM_DEPTH; slot++) begin : g_item
+    logic       shift;
+    logic       create;
+    logic       raise;
+    logic       item_enable;
+    logic       item_clk;
+    list_item_t value;
+
+    assign shift       = retire_item && slot < ITEM_DEPTH - 1;
+    assign create      = !retire_item && item_create_valid && first_free[slot];
+    assign raise       = !retire_item && !create && item_raise_valid && item_raise_select[slot]
+                      && item_raise_value > value.highest;
+    assign item_enable = rst || shift || create || raise;
+
+    tce_clock_gate u_gate (
+      .clk       (clk),
+      .enable    (item_enable),
+      .test_mode (test_mode),
+      .gated_clk (item_clk)
+    );
+
+    always_ff @(posedge item_clk) begin
+      if (shift) begin
+        value <= items[(slot + 1) % ITEM_DEPTH];
+      end else if (create) begin
+        value <= item_create;
+      end else if (raise) begin
+        value.highest <= item_raise_value;
       end
     end
+
+    assign items[slot] = value;
   end
 
   always_ff @(posedge clk) begin
