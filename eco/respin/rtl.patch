diff --git a/rtl/tce_bank.sv b/rtl/tce_bank.sv
index 053a27f..163f159 100644
--- a/rtl/tce_bank.sv
+++ b/rtl/tce_bank.sv
@@ -140,10 +140,14 @@ module tce_bank
   logic                  spec_read_valid;
   logic [9:0]            spec_read_pointer;
   logic [3:0][63:0]      trigger_read_data;
-  logic                  lm_pending;
   logic                  entry_available;
   logic [8:0]            item_query_index;
   logic [ITEM_DEPTH-1:0] item_match;
+  logic                  item_shift;
+  logic [8:0]            flight_query_index;
+  logic                  flight_match;
+  logic                  flight_update_match;
+  logic                  head_insert_hint;
   logic                  reserve;
   logic                  item_create_valid;
   list_item_t            item_create;
@@ -162,7 +166,6 @@ module tce_bank
   logic                  ded_event;
   logic                  pop_parity_event;
   logic                  append_error_event;
-  logic                  stages_busy;
   logic                  loop_busy;
 
   tce_counter_loop #(
@@ -191,10 +194,14 @@ module tce_bank
     .spec_read_valid       (spec_read_valid),
     .spec_read_pointer     (spec_read_pointer),
     .trigger_read_data     (trigger_read_data),
-    .lm_pending            (lm_pending),
     .entry_available       (entry_available),
     .item_query_index      (item_query_index),
     .item_match            (item_match),
+    .item_shift            (item_shift),
+    .flight_query_index    (flight_query_index),
+    .flight_match          (flight_match),
+    .flight_update_match   (flight_update_match),
+    .head_insert_hint      (head_insert_hint),
     .reserve               (reserve),
     .item_create_valid     (item_create_valid),
     .item_create           (item_create),
@@ -216,12 +223,12 @@ module tce_bank
     .ded_event             (ded_event),
     .pop_parity_event      (pop_parity_event),
     .append_error_event    (append_error_event),
-    .stages_busy           (stages_busy),
     .busy                  (loop_busy)
   );
 
   // list manager
   logic             hold_seen;
+  logic             slot_free;
   logic             hold_request;
   logic [3:0]       trigger_chip_enable;
   logic [3:0]       trigger_write_enable;
@@ -241,16 +248,19 @@ module tce_bank
     .rst                   (core_rst),
     .sweep_active          (sweep_active),
     .sweep_address         (sweep_address),
-    .hold_seen             (hold_seen),
-    .stages_idle           (!intake_valid && !stages_busy),
+    .slot_free             (slot_free),
     .item_query_index      (item_query_index),
     .item_match            (item_match),
+    .item_shift            (item_shift),
     .item_create_valid     (item_create_valid),
     .item_create           (item_create),
     .item_raise_valid      (item_raise_valid),
     .item_raise_select     (item_raise_select),
     .item_raise_value      (item_raise_value),
-    .lm_pending            (lm_pending),
+    .flight_query_index    (flight_query_index),
+    .flight_match          (flight_match),
+    .flight_update_match   (flight_update_match),
+    .head_insert_hint      (head_insert_hint),
     .hold_request          (hold_request),
     .reserve               (reserve),
     .entry_available       (entry_available),
@@ -270,6 +280,7 @@ module tce_bank
     .trigger_write_data    (trigger_write_data),
     .trigger_read_data     (trigger_read_data),
     .fire_space            (fire_space),
+    .loop_fire_valid       (loop_fire_valid),
     .fire_push_valid       (list_fire_valid),
     .fire_push_word        (list_fire_word),
     .allocation_stopped    (allocation_stopped),
@@ -309,6 +320,11 @@ module tce_bank
     end
   end
 
+  // An internal operation may enter in a cycle whose neighbours hold no
+  // operation from the spine: hold was high in this cycle and the last, and
+  // nothing entered in the last.
+  assign slot_free = hold && hold_seen && !intake_valid;
+
   // srams
   tce_sram_counter u_counter_sram0 (
     .clk          (gated_clk),
diff --git a/rtl/tce_bank_pkg.sv b/rtl/tce_bank_pkg.sv
index 017fa83..219ecfa 100644
--- a/rtl/tce_bank_pkg.sv
+++ b/rtl/tce_bank_pkg.sv
@@ -42,6 +42,7 @@ package tce_bank_pkg;
     logic        error;
   } fire_word_t;
 
+  // head fields as the item's own operation left the counter word
   typedef struct packed {
     logic        append;
     logic        reached;
@@ -49,9 +50,13 @@ package tce_bank_pkg;
     logic [39:0] highest;
     logic [39:0] threshold;
     logic [11:0] action;
+    logic        head_poisoned;
+    logic        head_valid;
+    logic [9:0]  head_pointer;
+    logic [39:0] head_threshold;
   } list_item_t;
 
-  localparam int ITEM_DEPTH = 4;
+  localparam int ITEM_DEPTH = 6;
 
   function automatic bank_op_t decode_op(input logic [71:0] data);
     bank_op_t op;
diff --git a/rtl/tce_counter_loop.sv b/rtl/tce_counter_loop.sv
index afe492b..943621c 100644
--- a/rtl/tce_counter_loop.sv
+++ b/rtl/tce_counter_loop.sv
@@ -34,10 +34,14 @@ module tce_counter_loop
   output logic [9:0]            spec_read_pointer,
   input  logic [3:0][63:0]      trigger_read_data,
 
-  input  logic                  lm_pending,
   input  logic                  entry_available,
   output logic [8:0]            item_query_index,
   input  logic [ITEM_DEPTH-1:0] item_match,
+  input  logic                  item_shift,
+  input  logic [8:0]            flight_query_index,
+  output logic                  flight_match,
+  output logic                  flight_update_match,
+  output logic                  head_insert_hint,
   output logic                  reserve,
   output logic                  item_create_valid,
   output list_item_t            item_create,
@@ -64,7 +68,6 @@ module tce_counter_loop
   output logic                  ded_event,
   output logic                  pop_parity_event,
   output logic                  append_error_event,
-  output logic                  stages_busy,
   output logic                  busy
 );
 
@@ -103,6 +106,7 @@ module tce_counter_loop
   logic                  result_reached;
   logic                  result_skip;
   logic                  result_create_append;
+  logic                  result_head_insert;
   logic                  result_append_reached;
   logic [ITEM_DEPTH-1:0] result_raise_select;
   logic                  result_fire;
@@ -238,6 +242,7 @@ module tce_counter_loop
   logic           is_port;
   logic           poisoned;
   logic           reached;
+  logic           held;
   logic           skip;
   logic           pop;
   trigger_entry_t entry;
@@ -267,7 +272,8 @@ module tce_counter_loop
 
   assign reached = update_state.head_valid && !poisoned
                  && ((is_add && add_reached) || (takes_operand && operand_reached));
-  assign skip    = lm_pending && is_port;
+  assign held    = |item_match;
+  assign skip    = held && is_port;
   assign pop     = reached && !skip;
 
   assign entry     = trigger_read_data[update_state.head_pointer[1:0]];
@@ -296,10 +302,17 @@ module tce_counter_loop
 
   // appends
   assign append_error  = poisoned || (!append_reached && !entry_available);
-  assign fire_now      = is_append && !poisoned && append_reached && !lm_pending;
-  assign create_append = is_append && !poisoned && (append_reached ? lm_pending : entry_available);
+  assign fire_now      = is_append && !poisoned && append_reached && !held;
+  assign create_append = is_append && !poisoned && (append_reached ? held : entry_available);
   assign reserve       = update_valid && is_append && !poisoned && !append_reached && entry_available;
 
+  // an append that will make a new head, for an early request of its slot
+  logic head_insert;
+
+  assign head_insert      = create_append && !append_reached
+                         && (!update_state.head_valid || operand < threshold);
+  assign head_insert_hint = (update_valid && head_insert) || (result_valid && result_create_append && result_head_insert);
+
   assign append_error_event = update_valid && is_append && append_error;
 
   // latest pending item on this counter
@@ -352,8 +365,9 @@ module tce_counter_loop
       result_reached        <= reached;
       result_skip           <= skip;
       result_create_append  <= create_append;
+      result_head_insert    <= head_insert;
       result_append_reached <= append_reached;
-      result_raise_select   <= last_match;
+      result_raise_select   <= item_shift ? last_match >> 1 : last_match;
       result_fire           <= pop || fire_now;
       result_fire_word      <= pop ? '{action: entry.action, index: update_op.index, error: !parity_ok}
                                    : '{action: update_op.action, index: update_op.index, error: 1'b0};
@@ -385,6 +399,12 @@ module tce_counter_loop
   assign pop_parity_event  = result_valid && result_pop && !result_parity_ok;
 
   // list manager items
+  // A holder that retires in this cycle takes no raise, so a skipped update
+  // that reached the head starts a pop item of its own.
+  logic [ITEM_DEPTH-1:0] raise_select;
+
+  assign raise_select = item_shift ? result_raise_select >> 1 : result_raise_select;
+
   always_comb begin
     item_create_valid = 1'b0;
     item_raise_valid  = 1'b0;
@@ -393,8 +413,8 @@ module tce_counter_loop
         item_create_valid = 1'b1;
       end else if (result_skip) begin
         if (result_changes_count) begin
-          item_raise_valid  = |result_raise_select;
-          item_create_valid = !(|result_raise_select) && result_reached;
+          item_raise_valid  = |raise_select;
+          item_create_valid = !(|raise_select) && result_reached;
         end
       end else begin
         item_create_valid = more;
@@ -409,9 +429,37 @@ module tce_counter_loop
     item_create.highest   = result_state.count;
     item_create.threshold = result_op.operand;
     item_create.action    = result_op.action;
+    item_create.head_poisoned  = result_state.poisoned;
+    item_create.head_valid     = result_state.head_valid;
+    item_create.head_pointer   = result_state.head_pointer;
+    item_create.head_threshold = result_state.head_threshold;
+  end
+
+  assign item_raise_select = raise_select;
+
+  // port operations in flight on the list manager's counter, and those of them that change the count
+  function automatic logic changes_count(input op_kind_t kind);
+    return kind == KIND_INCREMENT || kind == KIND_FETCH_ADD || kind == KIND_SET;
+  endfunction
+
+  logic [4:0] flight_port;
+  logic [4:0] flight_update;
+
+  always_comb begin
+    flight_port[0]   = intake_valid && !intake_op.kind[2] && intake_op.index == flight_query_index;
+    flight_port[1]   = read_valid && !read_op.kind[2] && read_op.index == flight_query_index;
+    flight_port[2]   = correct_valid && !correct_op.kind[2] && correct_op.index == flight_query_index;
+    flight_port[3]   = update_valid && is_port && update_op.index == flight_query_index;
+    flight_port[4]   = result_valid && result_port && result_op.index == flight_query_index;
+    flight_update[0] = flight_port[0] && changes_count(intake_op.kind);
+    flight_update[1] = flight_port[1] && changes_count(read_op.kind);
+    flight_update[2] = flight_port[2] && changes_count(correct_op.kind);
+    flight_update[3] = flight_port[3] && changes_count(update_op.kind);
+    flight_update[4] = flight_port[4] && changes_count(result_op.kind);
   end
 
-  assign item_raise_select = result_raise_select;
+  assign flight_match        = |flight_port;
+  assign flight_update_match = |flight_update;
   assign item_raise_value  = result_state.count;
 
   assign internal_result_valid = result_valid && !result_port;
@@ -449,6 +497,8 @@ module tce_counter_loop
     end
   end
 
+  logic stages_busy;
+
   assign stages_busy = read_valid || correct_valid || update_valid || result_valid;
   assign busy        = stages_busy || write_valid || rsp_valid;
 
diff --git a/rtl/tce_fire_arbiter.sv b/rtl/tce_fire_arbiter.sv
index 7f55398..043018d 100644
--- a/rtl/tce_fire_arbiter.sv
+++ b/rtl/tce_fire_arbiter.sv
@@ -35,6 +35,7 @@ module tce_fire_arbiter #(
   logic             link_up;
   logic             credit_seen;
   logic             credit_taken;
+  logic [3:0]       pin_count;
   logic             port_valid;
   logic [23:0]      port_data;
 
@@ -104,7 +105,10 @@ module tce_fire_arbiter #(
   assign fire_data  = port_data;
 
   // port credits, counted only while the link is up
-  assign credit_taken = credit_seen && credit_count != CREDIT_LIMIT;
+  // The count drops with send, a cycle before the word reaches the pins, so
+  // the limit is judged on the count that the pins see.
+  assign pin_count    = credit_count + {3'd0, port_valid};
+  assign credit_taken = credit_seen && pin_count != CREDIT_LIMIT;
 
   always_ff @(posedge clk) begin
     if (rst) begin
diff --git a/rtl/tce_list_manager.sv b/rtl/tce_list_manager.sv
index 2f52cf5..46b3181 100644
--- a/rtl/tce_list_manager.sv
+++ b/rtl/tce_list_manager.sv
@@ -6,17 +6,20 @@ module tce_list_manager
 
   input  logic                  sweep_active,
   input  logic [7:0]            sweep_address,
-  input  logic                  hold_seen,
-  input  logic                  stages_idle,
+  input  logic                  slot_free,
 
   input  logic [8:0]            item_query_index,
   output logic [ITEM_DEPTH-1:0] item_match,
+  output logic                  item_shift,
   input  logic                  item_create_valid,
   input  list_item_t            item_create,
   input  logic                  item_raise_valid,
   input  logic [ITEM_DEPTH-1:0] item_raise_select,
   input  logic [39:0]           item_raise_value,
-  output logic                  lm_pending,
+  output logic [8:0]            flight_query_index,
+  input  logic                  flight_match,
+  input  logic                  flight_update_match,
+  input  logic                  head_insert_hint,
   output logic                  hold_request,
 
   input  logic                  reserve,
@@ -43,6 +46,7 @@ module tce_list_manager
   input  logic [3:0][63:0]      trigger_read_data,
 
   input  logic                  fire_space,
+  input  logic                  loop_fire_valid,
   output logic                  fire_push_valid,
   output fire_word_t            fire_push_word,
 
@@ -58,18 +62,16 @@ module tce_list_manager
     STATE_FIRE_NOW,
     STATE_POP_ISSUE,
     STATE_POP_WAIT,
-    STATE_READ_ISSUE,
-    STATE_READ_WAIT,
-    STATE_DECIDE,
     STATE_WALK_READ,
     STATE_WALK_CHECK,
     STATE_ALLOCATE_READ,
     STATE_ALLOCATE_CHECK,
     STATE_WRITE_NEW,
     STATE_WRITE_PREDECESSOR,
+    STATE_HEAD_ISSUE,
+    STATE_HEAD_WAIT,
     STATE_POP_DECIDE,
-    STATE_STRAND,
-    STATE_FINISH
+    STATE_STRAND
   } state_t;
 
   state_t state;
@@ -77,11 +79,13 @@ module tce_list_manager
   // item queue, oldest at position 0
   list_item_t            items [ITEM_DEPTH];
   logic [ITEM_DEPTH-1:0] item_valid;
+  logic [ITEM_DEPTH-1:0] shifted_valid;
   logic [ITEM_DEPTH-1:0] first_free;
   logic                  retire_item;
   list_item_t            item;
 
-  assign item = items[0];
+  assign item       = items[0];
+  assign item_shift = retire_item;
 
   always_comb begin
     for (int slot = 0; slot < ITEM_DEPTH; slot++) begin
@@ -89,10 +93,13 @@ module tce_list_manager
     end
   end
 
+  // a retiring item leaves in the same cycle as a new one arrives
+  assign shifted_valid = retire_item ? item_valid >> 1 : item_valid;
+
   always_comb begin
     first_free = '0;
     for (int slot = ITEM_DEPTH - 1; slot >= 0; slot--) begin
-      if (!item_valid[slot]) begin
+      if (!shifted_valid[slot]) begin
         first_free = ITEM_DEPTH'(1) << slot;
       end
     end
@@ -101,45 +108,101 @@ module tce_list_manager
   always_ff @(posedge clk) begin
     if (rst) begin
       item_valid <= '0;
-    end else if (retire_item) begin
-      item_valid <= item_valid >> 1;
     end else if (item_create_valid) begin
-      item_valid <= item_valid | first_free;
+      item_valid <= shifted_valid | first_free;
+    end else begin
+      item_valid <= shifted_valid;
+    end
+  end
+
+  // work head of the counter in work
+  logic        work_poisoned;
+  logic        work_head_valid;
+  logic [9:0]  work_pointer;
+  logic [39:0] work_threshold;
+
+  // head left by the retiring item, the head operation of this cycle included
+  logic        final_poisoned;
+  logic        final_head_valid;
+  logic [9:0]  final_pointer;
+  logic [39:0] final_threshold;
+
+  always_comb begin
+    final_poisoned   = work_poisoned;
+    final_head_valid = work_head_valid;
+    final_pointer    = work_pointer;
+    final_threshold  = work_threshold;
+    if (state == STATE_IDLE) begin
+      final_poisoned   = item.head_poisoned;
+      final_head_valid = item.head_valid;
+      final_pointer    = item.head_pointer;
+      final_threshold  = item.head_threshold;
+    end
+    if (internal_valid && internal_op.kind == KIND_HEAD) begin
+      final_head_valid = 1'b1;
+      final_pointer    = internal_op.action[9:0];
+      final_threshold  = internal_op.operand;
     end
   end
 
+  // Later items of the retiring counter take its work head, since their own
+  // operations may have passed the loop before its head or pop operations.
   always_ff @(posedge clk) begin
-    if (retire_item) begin
-      for (int slot = 0; slot < ITEM_DEPTH - 1; slot++) begin
-        items[slot] <= items[slot + 1];
+    list_item_t moved;
+    for (int slot = 0; slot < ITEM_DEPTH; slot++) begin
+      if (retire_item) begin
+        moved = slot < ITEM_DEPTH - 1 ? items[slot + 1] : items[slot];
+      end else begin
+        moved = items[slot];
       end
-    end else begin
-      for (int slot = 0; slot < ITEM_DEPTH; slot++) begin
-        if (item_create_valid && first_free[slot]) begin
-          items[slot] <= item_create;
-        end else if (item_raise_valid && item_raise_select[slot] && item_raise_value > items[slot].highest) begin
-          items[slot].highest <= item_raise_value;
-        end
+      if (item_create_valid && first_free[slot]) begin
+        moved = item_create;
+      end else if (item_raise_valid && item_raise_select[slot] && item_raise_value > moved.highest) begin
+        moved.highest = item_raise_value;
+      end
+      if (retire_item && moved.index == item.index) begin
+        moved.head_poisoned  = final_poisoned;
+        moved.head_valid     = final_head_valid;
+        moved.head_pointer   = final_pointer;
+        moved.head_threshold = final_threshold;
       end
+      items[slot] <= moved;
     end
   end
 
   always_ff @(posedge clk) begin
     if (!rst && item_create_valid) begin
-      assert (!(&item_valid))
+      assert (!(&shifted_valid))
         else $error("list manager item queue overflow");
     end
   end
 
-  assign lm_pending = |item_valid;
+  // Up to three operations granted before hold rises can still add items,
+  // so the bank is held while fewer than four places would be left.
+  localparam int HOLD_ITEMS = ITEM_DEPTH - 3;
+
+  logic queue_hold;
+
+  always_comb begin
+    if (item_create_valid == retire_item) begin
+      queue_hold = item_valid[HOLD_ITEMS - 1];
+    end else if (item_create_valid) begin
+      queue_hold = item_valid[HOLD_ITEMS - 2];
+    end else begin
+      queue_hold = item_valid[HOLD_ITEMS];
+    end
+  end
 
   // free list
   logic [9:0]  free_head;
+  logic        free_next_valid;
+  logic [9:0]  free_next;
   logic [10:0] reserved;
   logic        push_valid;
   logic [9:0]  push_pointer;
   logic        push_done;
   logic        allocate;
+  logic        allocate_known;
   logic        release_entry;
 
   assign push_done = push_valid
@@ -195,6 +258,12 @@ module tce_list_manager
   assign read_entry = trigger_read_data[access_macro];
   assign read_ok    = entry_parity_ok(read_entry);
 
+  // the loop's head read and the chain write take their macro first
+  function automatic logic macro_free(input logic [1:0] macro);
+    return !(push_valid && push_pointer[1:0] == macro)
+        && !(spec_read_valid && spec_read_pointer[1:0] == macro);
+  endfunction
+
   // trigger sram ports
   always_comb begin
     logic [9:0] sweep_entry;
@@ -225,13 +294,8 @@ module tce_list_manager
   end
 
   // sequencer
-  logic           quiet;
-  logic           episode;
-  logic           injected;
-  logic           can_inject;
   op_kind_t       awaited_kind;
   logic           captured;
-  logic           captured_poisoned;
   logic           captured_more;
   logic [9:0]     cursor;
   /* verilator lint_off UNUSEDSIGNAL */
@@ -240,20 +304,53 @@ module tce_list_manager
   logic           head_insert;
   logic [9:0]     new_pointer;
   logic           skip_pop_pass;
+  logic           fire_reserved;
+  logic [2:0]     head_wait;
+  logic           access_wait;
+  logic [1:0]     access_waits;
+
+  logic           start_head_insert;
+  logic           known_free;
+  logic           walk_stop;
+  logic           fire_free;
+  logic           pop_wanted;
+  logic           head_leaves;
+
+  // an item that makes a new head, judged on its own head fields at the start
+  assign start_head_insert = item.append && !item.reached && !item.head_poisoned
+                          && (!item.head_valid || item.threshold < item.head_threshold);
+
+  // an entry freed by a pop holds the old free head, so it needs no read
+  assign known_free  = free_next_valid && !push_valid;
+  assign walk_stop   = !(read_entry.next_valid && read_entry.next_threshold <= item.threshold);
+  assign pop_wanted  = work_head_valid && !work_poisoned && item.highest >= work_threshold;
+  // the new head may leave the counter at once when no port operation on it
+  // is in flight ahead of the head operation, and none has reached it
+  assign head_leaves = !flight_match && !(item.highest >= item.threshold);
+
+  assign flight_query_index = item.index;
+
+  // the fire queue takes one word a cycle, and the loop's fires come first
+  assign fire_free = fire_space && !loop_fire_valid;
+
+  // An access that the loop's head reads and chain writes keep from its
+  // macro for two cycles holds the bank, so that a stream of operations
+  // cannot keep an item from its entry.
+  always_comb begin
+    case (state)
+      STATE_WALK_READ, STATE_WRITE_NEW, STATE_WRITE_PREDECESSOR: access_wait = !access_valid;
+      STATE_ALLOCATE_READ: access_wait = !allocation_stopped && !known_free && !access_valid;
+      default: access_wait = 1'b0;
+    endcase
+  end
 
-  // head of the counter in work, known without a read while the episode lasts
-  logic           known_valid;
-  logic [8:0]     known_index;
-  logic           known_head_valid;
-  logic [9:0]     known_pointer;
-  logic [39:0]    known_threshold;
-  logic           known_hit;
-
-  // an episode starts once every granted operation has passed the result stage, while
-  // the sequencer's own operations may still be in the loop when the last item retires
-  assign quiet      = stages_idle && !push_valid;
-  assign can_inject = !injected;
-  assign known_hit  = known_valid && known_index == item.index;
+  always_ff @(posedge clk) begin
+    if (rst || !access_wait) begin
+      access_waits <= 2'd0;
+    end else if (access_waits != 2'd2) begin
+      access_waits <= access_waits + 2'd1;
+    end
+  end
 
   always_comb begin
     internal_valid     = 1'b0;
@@ -266,63 +363,118 @@ module tce_list_manager
     fire_push_valid    = 1'b0;
     fire_push_word     = '{action: item.action, index: item.index, error: 1'b1};
     allocate           = 1'b0;
+    allocate_known     = 1'b0;
     release_entry      = 1'b0;
     retire_item        = 1'b0;
     walk_parity_event  = 1'b0;
     free_parity_event  = 1'b0;
     case (state)
-      STATE_POP_ISSUE: begin
-        internal_valid      = fire_space && can_inject;
-        internal_op.kind    = KIND_POP;
-        internal_op.operand = item.highest;
-      end
-      STATE_READ_ISSUE: begin
-        internal_valid   = can_inject;
-        internal_op.kind = KIND_READ;
+      STATE_IDLE: begin
+        if (item_valid[0] && item.append && !item.reached && !item.head_poisoned && !start_head_insert) begin
+          access_valid   = macro_free(item.head_pointer[1:0]);
+          access_pointer = item.head_pointer;
+        end
+        // A new head waits for updates of its counter in flight, fires at
+        // once if they reach it, and otherwise takes its entry and its slot in
+        // one cycle when it can.
+        if (item_valid[0] && start_head_insert && !allocation_stopped && !flight_update_match
+            && !(item.highest >= item.threshold)) begin
+          access_pointer = free_head;
+          if (known_free) begin
+            allocate            = 1'b1;
+            allocate_known      = 1'b1;
+            access_valid        = macro_free(free_head[1:0]);
+            access_write        = 1'b1;
+            access_data         = make_entry(item.action, item.head_threshold, item.head_pointer, item.head_valid);
+            internal_valid      = access_valid && slot_free;
+            internal_op.kind    = KIND_HEAD;
+            internal_op.operand = item.threshold;
+            internal_op.action  = {2'b00, free_head};
+            retire_item         = internal_valid && head_leaves;
+          end else begin
+            access_valid = !push_valid && macro_free(free_head[1:0]);
+          end
+        end
       end
       STATE_WALK_READ: begin
-        access_valid = !push_valid;
+        access_valid = macro_free(cursor[1:0]);
       end
       STATE_WALK_CHECK: begin
         walk_parity_event = !read_ok;
+        if (read_ok && walk_stop && !allocation_stopped && known_free) begin
+          allocate       = 1'b1;
+          allocate_known = 1'b1;
+          access_pointer = free_head;
+          access_valid   = macro_free(free_head[1:0]);
+          access_write   = 1'b1;
+          access_data    = make_entry(item.action, read_entry.next_threshold,
+                                      read_entry.next_pointer, read_entry.next_valid);
+        end
       end
       STATE_ALLOCATE_READ: begin
-        access_valid   = !allocation_stopped && !push_valid;
         access_pointer = free_head;
+        if (!allocation_stopped && known_free) begin
+          allocate       = 1'b1;
+          allocate_known = 1'b1;
+        end else begin
+          access_valid = !allocation_stopped && !push_valid && macro_free(free_head[1:0]);
+        end
       end
       STATE_ALLOCATE_CHECK: begin
-        free_parity_event = !read_ok;
-        allocate          = read_ok;
+        free_parity_event = !read_ok && !push_valid;
+        allocate          = read_ok && !push_valid;
+        access_pointer    = free_head;
+        if (read_ok && !push_valid) begin
+          access_valid = macro_free(free_head[1:0]);
+          access_write = 1'b1;
+          if (head_insert) begin
+            access_data = make_entry(item.action, work_threshold, work_pointer, work_head_valid);
+          end else begin
+            access_data = make_entry(item.action, cursor_entry.next_threshold,
+                                     cursor_entry.next_pointer, cursor_entry.next_valid);
+          end
+        end
       end
       STATE_WRITE_NEW: begin
-        access_valid        = !push_valid && can_inject;
-        access_write        = 1'b1;
-        access_pointer      = new_pointer;
-        internal_valid      = head_insert && !push_valid && can_inject;
-        internal_op.kind    = KIND_HEAD;
-        internal_op.operand = item.threshold;
-        internal_op.action  = {2'b00, new_pointer};
+        access_valid   = macro_free(new_pointer[1:0]);
+        access_write   = 1'b1;
+        access_pointer = new_pointer;
         if (head_insert) begin
-          access_data = make_entry(item.action, known_threshold, known_pointer, known_head_valid);
+          access_data = make_entry(item.action, work_threshold, work_pointer, work_head_valid);
         end else begin
           access_data = make_entry(item.action, cursor_entry.next_threshold,
                                    cursor_entry.next_pointer, cursor_entry.next_valid);
         end
       end
       STATE_WRITE_PREDECESSOR: begin
-        access_valid = !push_valid;
+        access_valid = macro_free(cursor[1:0]);
         access_write = 1'b1;
+        retire_item  = macro_free(cursor[1:0]) && !pop_wanted;
+      end
+      STATE_HEAD_ISSUE: begin
+        internal_valid      = slot_free;
+        internal_op.kind    = KIND_HEAD;
+        internal_op.operand = item.threshold;
+        internal_op.action  = {2'b00, new_pointer};
+        retire_item         = slot_free && head_leaves;
+      end
+      STATE_POP_ISSUE: begin
+        internal_valid      = slot_free && fire_space;
+        internal_op.kind    = KIND_POP;
+        internal_op.operand = item.highest;
+      end
+      STATE_POP_DECIDE: begin
+        retire_item = !pop_wanted;
       end
       STATE_FIRE_NOW: begin
-        fire_push_valid      = fire_space;
+        fire_push_valid      = fire_free;
         fire_push_word.error = 1'b0;
+        release_entry        = fire_free && fire_reserved;
       end
       STATE_STRAND: begin
-        fire_push_valid = fire_space;
-        release_entry   = fire_space;
-      end
-      STATE_FINISH: begin
-        retire_item = 1'b1;
+        fire_push_valid = fire_free;
+        release_entry   = fire_free;
+        retire_item     = fire_free && skip_pop_pass;
       end
       default: begin
       end
@@ -332,70 +484,109 @@ module tce_list_manager
   always_ff @(posedge clk) begin
     if (rst) begin
       state              <= STATE_IDLE;
-      episode            <= 1'b0;
-      injected           <= 1'b0;
       captured           <= 1'b0;
-      known_valid        <= 1'b0;
+      awaited_kind       <= KIND_POP;
       skip_pop_pass      <= 1'b0;
+      fire_reserved      <= 1'b0;
+      head_insert        <= 1'b0;
+      head_wait          <= 3'd0;
       allocation_stopped <= 1'b0;
       free_head          <= 10'd0;
+      free_next_valid    <= 1'b0;
       free_count         <= 11'd1024;
     end else begin
-      injected <= internal_valid;
-
-      // results of the operation the sequencer waits for
+      // results of the pop the sequencer waits for
       if (internal_valid && internal_op.kind != KIND_HEAD) begin
         captured     <= 1'b0;
         awaited_kind <= internal_op.kind;
       end else if (internal_result_valid && internal_result_kind == awaited_kind) begin
-        captured          <= 1'b1;
-        captured_poisoned <= loop_result_state.poisoned;
-        captured_more     <= internal_result_more;
-        known_valid       <= !loop_result_state.poisoned;
-        known_index       <= item.index;
-        known_head_valid  <= loop_result_state.head_valid;
-        known_pointer     <= loop_result_state.head_pointer;
-        known_threshold   <= loop_result_state.head_threshold;
-      end else if (item_create_valid && !(|item_valid)) begin
-        known_valid      <= 1'b1;
-        known_index      <= item_create.index;
-        known_head_valid <= loop_result_state.head_valid;
-        known_pointer    <= loop_result_state.head_pointer;
-        known_threshold  <= loop_result_state.head_threshold;
-      end else if (state == STATE_WRITE_NEW && internal_valid) begin
-        known_head_valid <= 1'b1;
-        known_pointer    <= new_pointer;
-        known_threshold  <= item.threshold;
-      end else if (retire_item && !item_valid[1]) begin
-        known_valid <= 1'b0;
+        captured      <= 1'b1;
+        captured_more <= internal_result_more;
       end
 
+      // work head
+      if (state == STATE_IDLE && internal_valid) begin
+        work_poisoned   <= item.head_poisoned;
+        work_head_valid <= 1'b1;
+        work_pointer    <= free_head;
+        work_threshold  <= item.threshold;
+      end else if (state == STATE_IDLE) begin
+        work_poisoned   <= item.head_poisoned;
+        work_head_valid <= item.head_valid;
+        work_pointer    <= item.head_pointer;
+        work_threshold  <= item.head_threshold;
+      end else if (internal_result_valid && internal_result_kind == awaited_kind && !captured
+                   && state == STATE_POP_WAIT) begin
+        work_poisoned   <= loop_result_state.poisoned;
+        work_head_valid <= loop_result_state.head_valid;
+        work_pointer    <= loop_result_state.head_pointer;
+        work_threshold  <= loop_result_state.head_threshold;
+      end else if (state == STATE_HEAD_ISSUE && internal_valid) begin
+        work_head_valid <= 1'b1;
+        work_pointer    <= new_pointer;
+        work_threshold  <= item.threshold;
+      end
+
+      // a push and an allocation never meet, since allocation waits for the push
       if (push_done) begin
-        free_head  <= push_pointer;
-        free_count <= free_count + 11'd1;
+        free_head       <= push_pointer;
+        free_next_valid <= 1'b1;
+        free_next       <= free_head;
+        free_count      <= free_count + 11'd1;
       end else if (allocate) begin
-        free_head  <= read_entry.next_pointer;
-        free_count <= free_count - 11'd1;
+        free_head       <= allocate_known ? free_next : read_entry.next_pointer;
+        free_next_valid <= 1'b0;
+        free_count      <= free_count - 11'd1;
+      end
+
+      if (allocate) begin
+        new_pointer <= free_head;
       end
 
       case (state)
         STATE_IDLE: begin
-          if (item_valid[0] && hold_seen && (episode ? !push_valid : quiet)) begin
-            episode <= 1'b1;
+          if (item_valid[0]) begin
             if (!item.append) begin
               state <= STATE_POP_ISSUE;
             end else if (item.reached) begin
               state <= STATE_FIRE_NOW;
-            end else if (known_hit) begin
-              state <= STATE_DECIDE;
+            end else if (item.head_poisoned) begin
+              skip_pop_pass <= 1'b1;
+              state         <= STATE_STRAND;
+            end else if (start_head_insert) begin
+              head_insert <= 1'b1;
+              if (allocation_stopped) begin
+                state <= STATE_STRAND;
+              end else if (flight_update_match) begin
+                state <= STATE_IDLE;
+              end else if (item.highest >= item.threshold) begin
+                fire_reserved <= 1'b1;
+                state         <= STATE_FIRE_NOW;
+              end else if (internal_valid) begin
+                if (head_leaves) begin
+                  state <= STATE_IDLE;
+                end else begin
+                  head_wait <= 3'd3;
+                  state     <= STATE_HEAD_WAIT;
+                end
+              end else if (allocate) begin
+                state <= access_valid ? STATE_HEAD_ISSUE : STATE_WRITE_NEW;
+              end else if (access_valid) begin
+                state <= STATE_ALLOCATE_CHECK;
+              end else begin
+                state <= STATE_ALLOCATE_READ;
+              end
             end else begin
-              state <= STATE_READ_ISSUE;
+              head_insert <= 1'b0;
+              cursor      <= item.head_pointer;
+              state       <= access_valid ? STATE_WALK_CHECK : STATE_WALK_READ;
             end
           end
         end
         STATE_FIRE_NOW: begin
-          if (fire_space) begin
-            state <= STATE_POP_DECIDE;
+          if (fire_free) begin
+            fire_reserved <= 1'b0;
+            state         <= STATE_POP_DECIDE;
           end
         end
         STATE_POP_ISSUE: begin
@@ -405,32 +596,7 @@ module tce_list_manager
         end
         STATE_POP_WAIT: begin
           if (captured) begin
-            state <= captured_more ? STATE_POP_ISSUE : STATE_FINISH;
-          end
-        end
-        STATE_READ_ISSUE: begin
-          if (internal_valid) begin
-            state <= STATE_READ_WAIT;
-          end
-        end
-        STATE_READ_WAIT: begin
-          if (captured) begin
-            if (captured_poisoned) begin
-              skip_pop_pass <= 1'b1;
-              state         <= STATE_STRAND;
-            end else begin
-              state <= STATE_DECIDE;
-            end
-          end
-        end
-        STATE_DECIDE: begin
-          if (!known_head_valid || item.threshold < known_threshold) begin
-            head_insert <= 1'b1;
-            state       <= STATE_ALLOCATE_READ;
-          end else begin
-            head_insert <= 1'b0;
-            cursor      <= known_pointer;
-            state       <= STATE_WALK_READ;
+            state <= captured_more ? STATE_POP_ISSUE : STATE_POP_DECIDE;
           end
         end
         STATE_WALK_READ: begin
@@ -441,57 +607,81 @@ module tce_list_manager
         STATE_WALK_CHECK: begin
           if (!read_ok) begin
             state <= STATE_STRAND;
-          end else if (read_entry.next_valid && read_entry.next_threshold <= item.threshold) begin
+          end else if (!walk_stop) begin
             cursor <= read_entry.next_pointer;
             state  <= STATE_WALK_READ;
           end else begin
             cursor_entry <= read_entry;
-            state        <= STATE_ALLOCATE_READ;
+            if (allocation_stopped) begin
+              state <= STATE_STRAND;
+            end else if (!allocate) begin
+              state <= STATE_ALLOCATE_READ;
+            end else if (access_valid) begin
+              state <= STATE_WRITE_PREDECESSOR;
+            end else begin
+              state <= STATE_WRITE_NEW;
+            end
           end
         end
         STATE_ALLOCATE_READ: begin
           if (allocation_stopped) begin
             state <= STATE_STRAND;
+          end else if (allocate) begin
+            state <= STATE_WRITE_NEW;
           end else if (access_valid) begin
             state <= STATE_ALLOCATE_CHECK;
           end
         end
         STATE_ALLOCATE_CHECK: begin
-          if (!read_ok) begin
+          if (push_valid) begin
+            state <= STATE_ALLOCATE_READ;
+          end else if (!read_ok) begin
             allocation_stopped <= 1'b1;
             state              <= STATE_STRAND;
+          end else if (!access_valid) begin
+            state <= STATE_WRITE_NEW;
           end else begin
-            new_pointer <= free_head;
-            state       <= STATE_WRITE_NEW;
+            state <= head_insert ? STATE_HEAD_ISSUE : STATE_WRITE_PREDECESSOR;
           end
         end
         STATE_WRITE_NEW: begin
           if (access_valid) begin
-            state <= head_insert ? STATE_POP_DECIDE : STATE_WRITE_PREDECESSOR;
+            state <= head_insert ? STATE_HEAD_ISSUE : STATE_WRITE_PREDECESSOR;
           end
         end
         STATE_WRITE_PREDECESSOR: begin
           if (access_valid) begin
+            state <= pop_wanted ? STATE_POP_ISSUE : STATE_IDLE;
+          end
+        end
+        STATE_HEAD_ISSUE: begin
+          if (internal_valid) begin
+            if (head_leaves) begin
+              state <= STATE_IDLE;
+            end else if (item.highest >= item.threshold) begin
+              state <= STATE_POP_ISSUE;
+            end else begin
+              head_wait <= 3'd3;
+              state     <= STATE_HEAD_WAIT;
+            end
+          end
+        end
+        STATE_HEAD_WAIT: begin
+          // operations ahead of the head operation raise the item by the fifth cycle after its issue
+          head_wait <= head_wait - 3'd1;
+          if (head_wait == 3'd0) begin
             state <= STATE_POP_DECIDE;
           end
         end
         STATE_POP_DECIDE: begin
-          if (known_hit && !(known_head_valid && item.highest >= known_threshold)) begin
-            state <= STATE_FINISH;
-          end else begin
-            state <= STATE_POP_ISSUE;
-          end
+          state <= pop_wanted ? STATE_POP_ISSUE : STATE_IDLE;
         end
         STATE_STRAND: begin
-          if (fire_space) begin
-            state <= skip_pop_pass ? STATE_FINISH : STATE_POP_DECIDE;
+          if (fire_free) begin
+            skip_pop_pass <= 1'b0;
+            state         <= skip_pop_pass ? STATE_IDLE : STATE_POP_DECIDE;
           end
         end
-        STATE_FINISH: begin
-          skip_pop_pass <= 1'b0;
-          episode       <= item_valid[1];
-          state         <= STATE_IDLE;
-        end
         default: begin
           state <= STATE_IDLE;
         end
@@ -499,7 +689,19 @@ module tce_list_manager
     end
   end
 
-  assign hold_request = lm_pending || item_create_valid || state != STATE_IDLE;
-  assign busy         = hold_request || push_valid;
+  // the bank gives up a slot for a head or pop operation, or when items fill up
+  // Hold falls in the cycle of the issue, so the spine can grant in the next.
+  // An append that will make a new head asks for its slot from its compare
+  // on, when no item is ahead of it.
+  assign hold_request = queue_hold
+                     || access_waits == 2'd2
+                     || (state == STATE_POP_ISSUE && !internal_valid)
+                     || (state == STATE_HEAD_ISSUE && !internal_valid)
+                     || (head_insert && (state == STATE_ALLOCATE_READ || state == STATE_ALLOCATE_CHECK
+                                      || state == STATE_WRITE_NEW))
+                     || (state == STATE_IDLE && item_valid[0] && (!item.append || start_head_insert)
+                         && !internal_valid)
+                     || (state == STATE_IDLE && !item_valid[0] && head_insert_hint);
+  assign busy         = (|item_valid) || state != STATE_IDLE || push_valid || hold_request;
 
 endmodule
