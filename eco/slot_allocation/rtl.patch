diff -ru a/rtl/tce_port_ingress.sv b/rtl/tce_port_ingress.sv
--- a/rtl/tce_port_ingress.sv
+++ b/rtl/tce_port_ingress.sv
@@ -13,6 +13,7 @@
   output logic [1:0]          order_bank,
   output logic                order_valid,
   output logic [3:0]          bank_pending,
+  output logic [3:0]          queue_blocking,
   output logic                active
 );
 
@@ -70,6 +71,9 @@
     assign queue_response[b] = queue_data[b][69:68] != 2'd0;
     assign bank_pending[b]   = queue_valid[b] || push[b];
 
+    // a queue that keeps ready low until its head is granted
+    assign queue_blocking[b] = count[b] == 2'd2 || (count[b] == 2'd1 && push[b]);
+
     always_ff @(posedge clk) begin
       if (rst) begin
         count[b] <= 2'd0;
diff -ru a/rtl/tce_slot_arbiter.sv b/rtl/tce_slot_arbiter.sv
--- a/rtl/tce_slot_arbiter.sv
+++ b/rtl/tce_slot_arbiter.sv
@@ -7,6 +7,7 @@
   input  logic [3:0][1:0]          order_bank,
   input  logic [3:0]               order_valid,
   input  logic [3:0][3:0]          bank_pending,
+  input  logic [3:0][3:0]          queue_blocking,
   input  logic [3:0]               fire_pending,
   input  logic [3:0]               bank_hold,
   output logic [3:0][3:0]          grant,
@@ -16,20 +17,35 @@
   output logic                     active
 );
 
-  logic [3:0]       bank_open;
-  logic [3:0][3:0]  eligible;
-  logic [3:0][3:0]  pick;
-  logic [3:0][3:0]  offer;
-  logic [3:0][3:0]  bank_grant;
-  logic [3:0][1:0]  bank_pointer;
-  logic [3:0][1:0]  port_pointer;
-  logic [3:0]       bank_granted;
-  logic [3:0]       port_granted;
-  logic [3:0][1:0]  bank_winner;
-  logic [3:0][1:0]  port_winner;
-  logic [3:0][71:0] crossbar;
-  logic [3:0][3:0]  pending;
-  logic [3:0]       wake_next;
+  localparam logic [2:0] AGE_LIMIT = 3'd7;
+
+  logic [3:0]            bank_free;
+  logic [3:0]            hold_last;
+  logic [3:0][3:0]       eligible;
+  logic [3:0][3:0]       blocking;
+  logic [3:0][3:0][2:0]  losses;
+  logic [3:0][3:0]       aged;
+  logic [3:0][3:0]       bank_aged;
+  logic [3:0][3:0]       first_pick;
+  logic [3:0][3:0]       first_offer;
+  logic [3:0][3:0]       first_grant;
+  logic [3:0][3:0]       first_bank_grant;
+  logic [3:0]            first_bank_granted;
+  logic [3:0]            first_port_taken;
+  logic [3:0][1:0]       first_bank_winner;
+  logic [3:0][1:0]       first_port_winner;
+  logic [3:0][3:0]       remaining;
+  logic [3:0][3:0]       second_pick;
+  logic [3:0][3:0]       second_offer;
+  logic [3:0][3:0]       second_grant;
+  logic [3:0][3:0]       matched;
+  logic [3:0][3:0]       bank_grant;
+  logic [3:0]            bank_granted;
+  logic [3:0][1:0]       bank_pointer;
+  logic [3:0][1:0]       port_pointer;
+  logic [3:0][71:0]      crossbar;
+  logic [3:0][3:0]       pending;
+  logic [3:0]            wake_next;
 
   function automatic logic [3:0] round_robin(input logic [3:0] request, input logic [1:0] pointer);
     logic [3:0] choice;
@@ -55,29 +71,96 @@
     return index;
   endfunction
 
-  // a bank takes one op every two cycles and none while it holds
-  assign bank_open = ~bank_hold & ~bank_op_valid;
+  // aged heads first, then queues that hold their port's ready low
+  function automatic logic [3:0] bank_choice(input logic [3:0] request, input logic [3:0] oldest,
+                                             input logic [3:0] urgent, input logic [1:0] pointer);
+    logic [3:0] choice;
+    if (|(request & oldest)) begin
+      choice = round_robin(request & oldest, pointer);
+    end else if (|(request & urgent)) begin
+      choice = round_robin(request & urgent, pointer);
+    end else begin
+      choice = round_robin(request, pointer);
+    end
+    return choice;
+  endfunction
+
+  function automatic logic [3:0] port_choice(input logic [3:0] offer, input logic [3:0] oldest,
+                                             input logic [1:0] pointer);
+    logic [3:0] choice;
+    if (|(offer & oldest)) begin
+      choice = round_robin(offer & oldest, pointer);
+    end else begin
+      choice = round_robin(offer, pointer);
+    end
+    return choice;
+  endfunction
+
+  // A bank takes one op every two cycles. The rounds read the hold of the
+  // cycle before, since the partition's hold arrives late, and the present
+  // hold masks the final grant.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      hold_last <= 4'b0000;
+    end else begin
+      hold_last <= bank_hold;
+    end
+  end
+
+  assign bank_free = ~bank_op_valid & ~hold_last;
 
   // increments may pass, other ops keep port order across banks
   for (genvar p = 0; p < 4; p++) begin : g_eligible
     for (genvar b = 0; b < 4; b++) begin : g_bank
-      assign eligible[b][p] = queue_valid[p][b] && bank_open[b]
-                              && (!queue_response[p][b] || (order_valid[p] && order_bank[p] == 2'(b)));
+      assign eligible[b][p]  = queue_valid[p][b] && bank_free[b]
+                               && (!queue_response[p][b] || (order_valid[p] && order_bank[p] == 2'(b)));
+      assign blocking[b][p]  = queue_blocking[p][b];
+      assign aged[p][b]      = losses[p][b] == AGE_LIMIT;
+      assign bank_aged[b][p] = aged[p][b];
+    end
+  end
+
+  // first round, each bank picks a port and each port accepts one bank
+  for (genvar b = 0; b < 4; b++) begin : g_first_pick
+    assign first_pick[b] = bank_choice(eligible[b], bank_aged[b], blocking[b], bank_pointer[b]);
+  end
+
+  for (genvar p = 0; p < 4; p++) begin : g_first_accept
+    for (genvar b = 0; b < 4; b++) begin : g_offer
+      assign first_offer[p][b] = first_pick[b][p];
     end
+    assign first_grant[p]       = port_choice(first_offer[p], aged[p], port_pointer[p]);
+    // a port with an offer accepts one, so the offers tell which ports are taken
+    assign first_port_taken[p]  = |first_offer[p];
+    assign first_port_winner[p] = encode(first_grant[p]);
   end
 
-  // each bank picks a port, each port accepts one bank
-  for (genvar b = 0; b < 4; b++) begin : g_pick
-    assign pick[b] = round_robin(eligible[b], bank_pointer[b]);
+  for (genvar b = 0; b < 4; b++) begin : g_first_bank
+    for (genvar p = 0; p < 4; p++) begin : g_port
+      assign first_bank_grant[b][p] = first_grant[p][b];
+    end
+    assign first_bank_granted[b] = |first_bank_grant[b];
+    assign first_bank_winner[b]  = encode(first_bank_grant[b]);
+  end
+
+  // second round among the ports left untaken, picked by every bank in
+  // parallel with the first accept; a bank matched in the first round
+  // withdraws its second pick
+  for (genvar b = 0; b < 4; b++) begin : g_second_pick
+    for (genvar p = 0; p < 4; p++) begin : g_port
+      assign remaining[b][p] = eligible[b][p] && !first_port_taken[p];
+    end
+    assign second_pick[b] = bank_choice(remaining[b], bank_aged[b], blocking[b], bank_pointer[b]);
   end
 
-  for (genvar p = 0; p < 4; p++) begin : g_accept
+  for (genvar p = 0; p < 4; p++) begin : g_second_accept
     for (genvar b = 0; b < 4; b++) begin : g_offer
-      assign offer[p][b] = pick[b][p];
+      assign second_offer[p][b] = second_pick[b][p] && !first_bank_granted[b];
     end
-    assign grant[p]        = round_robin(offer[p], port_pointer[p]);
-    assign port_granted[p] = |grant[p];
-    assign port_winner[p]  = encode(grant[p]);
+    assign second_grant[p] = port_choice(second_offer[p], aged[p], port_pointer[p]);
+    assign matched[p]      = first_grant[p] | second_grant[p];
+    // nothing is granted to a bank in a cycle in which its hold is high
+    assign grant[p]        = matched[p] & ~bank_hold;
   end
 
   for (genvar b = 0; b < 4; b++) begin : g_bank_grant
@@ -85,23 +168,40 @@
       assign bank_grant[b][p] = grant[p][b];
     end
     assign bank_granted[b] = |bank_grant[b];
-    assign bank_winner[b]  = encode(bank_grant[b]);
   end
 
-  // pointers move past the winner
+  // Pointers move past every first-round match, also one that hold drops,
+  // so that a bank whose hold rises cannot keep winning the same port.
   always_ff @(posedge clk) begin
     if (rst) begin
       bank_pointer <= '0;
       port_pointer <= '0;
     end else begin
       for (int b = 0; b < 4; b++) begin
-        if (bank_granted[b]) begin
-          bank_pointer[b] <= bank_winner[b] + 2'd1;
+        if (first_bank_granted[b]) begin
+          bank_pointer[b] <= first_bank_winner[b] + 2'd1;
         end
       end
       for (int p = 0; p < 4; p++) begin
-        if (port_granted[p]) begin
-          port_pointer[p] <= port_winner[p] + 2'd1;
+        if (|first_grant[p]) begin
+          port_pointer[p] <= first_port_winner[p] + 2'd1;
+        end
+      end
+    end
+  end
+
+  // a head ages in each cycle in which it is eligible and not granted
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      losses <= '0;
+    end else begin
+      for (int p = 0; p < 4; p++) begin
+        for (int b = 0; b < 4; b++) begin
+          if (grant[p][b]) begin
+            losses[p][b] <= 3'd0;
+          end else if (eligible[b][p] && !bank_hold[b] && !aged[p][b]) begin
+            losses[p][b] <= losses[p][b] + 3'd1;
+          end
         end
       end
     end
@@ -152,6 +252,6 @@
   end
 
   // registers that change at the next edge
-  assign active = (|queue_valid) || (|bank_op_valid) || (bank_wake != wake_next);
+  assign active = (|queue_valid) || (|bank_op_valid) || (bank_wake != wake_next) || (hold_last != bank_hold);
 
 endmodule
diff -ru a/rtl/tce_spine.sv b/rtl/tce_spine.sv
--- a/rtl/tce_spine.sv
+++ b/rtl/tce_spine.sv
@@ -50,6 +50,7 @@
   logic [3:0][1:0]       order_bank;
   logic [3:0]            order_valid;
   logic [3:0][3:0]       bank_pending;
+  logic [3:0][3:0]       queue_blocking;
   logic [3:0][3:0]       grant;
   logic [3:0]            fire_pending;
 
@@ -147,6 +148,7 @@
       .order_bank     (order_bank[p]),
       .order_valid    (order_valid[p]),
       .bank_pending   (bank_pending[p]),
+      .queue_blocking (queue_blocking[p]),
       .active         (port_active[p])
     );
   end
@@ -160,6 +162,7 @@
     .order_bank     (order_bank),
     .order_valid    (order_valid),
     .bank_pending   (bank_pending),
+    .queue_blocking (queue_blocking),
     .fire_pending   (fire_pending),
     .bank_hold      (bank_hold),
     .grant          (grant),
