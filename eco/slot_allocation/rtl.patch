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
@@ -16,33 +17,35 @@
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
 
-  function automatic logic [3:0] round_robin(input logic [3:0] request, input logic [1:0] pointer);
-    logic [3:0] choice;
-    logic [1:0] candidate;
-    choice = 4'b0000;
-    for (int k = 3; k >= 0; k--) begin
-      candidate = pointer + 2'(k);
-      if (request[candidate]) begin
-        choice = 4'b0001 << candidate;
-      end
-    end
-    return choice;
-  endfunction
+  logic [3:0][3:0]       waiting;
+  logic [3:0][3:0]       eligible;
+  logic [3:0][3:0]       blocking;
+  logic [3:0][3:0][2:0]  losses;
+  logic [3:0][3:0]       aged;
+  logic [3:0][3:0][3:0]  bank_before;
+  logic [3:0][3:0][3:0]  port_before;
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
+  logic [3:0][3:0]       bank_grant;
+  logic [3:0]            bank_granted;
+  logic [3:0][1:0]       bank_pointer;
+  logic [3:0][1:0]       port_pointer;
+  logic [3:0][5:0]       port_order;
+  logic [3:0][71:0]      crossbar;
+  logic [3:0][3:0]       pending;
+  logic [3:0]            wake_next;
 
   function automatic logic [1:0] encode(input logic [3:0] one_hot);
     logic [1:0] index;
@@ -55,29 +58,116 @@
     return index;
   endfunction
 
-  // a bank takes one op every two cycles and none while it holds
-  assign bank_open = ~bank_hold & ~bank_op_valid;
+  // The request that goes ahead of every other request: ahead[x][y] is set
+  // while x goes ahead of y. The orders are formed from registers and the
+  // ports' queue terms alone, so that the present hold, which masks the
+  // requests, enters each choice only at its last levels.
+  function automatic logic [3:0] first_of(input logic [3:0] request, input logic [3:0][3:0] ahead);
+    logic [3:0] choice;
+    for (int x = 0; x < 4; x++) begin
+      choice[x] = request[x];
+      for (int y = 0; y < 4; y++) begin
+        if (y != x && request[y] && !ahead[x][y]) begin
+          choice[x] = 1'b0;
+        end
+      end
+    end
+    return choice;
+  endfunction
 
-  // increments may pass, other ops keep port order across banks
+  // index of the bit that orders banks x < y at a port
+  function automatic int pair(input int x, input int y);
+    return x == 0 ? y - 1 : (x == 1 ? y + 1 : 5);
+  endfunction
+
+  // Nothing is granted to a bank in a cycle in which its hold is high, and a
+  // bank takes one op every two cycles. The hold arrives late, so the picks
+  // are formed without it and it masks the bank's offers in both rounds.
   for (genvar p = 0; p < 4; p++) begin : g_eligible
     for (genvar b = 0; b < 4; b++) begin : g_bank
-      assign eligible[b][p] = queue_valid[p][b] && bank_open[b]
+      // increments may pass, other ops keep port order across banks
+      assign waiting[b][p]  = queue_valid[p][b] && !bank_op_valid[b]
                               && (!queue_response[p][b] || (order_valid[p] && order_bank[p] == 2'(b)));
+      assign eligible[b][p] = waiting[b][p] && !bank_hold[b];
+      assign blocking[b][p] = queue_blocking[p][b];
+      assign aged[p][b]     = losses[p][b] == AGE_LIMIT;
+    end
+  end
+
+  // A bank takes aged heads first, then queues that hold their port's ready
+  // low, then the rest, each class from its pointer on. A port takes aged
+  // heads first, among them the bank that it accepted least recently, and
+  // the rest from its pointer on.
+  for (genvar b = 0; b < 4; b++) begin : g_bank_order
+    for (genvar p = 0; p < 4; p++) begin : g_port
+      for (genvar q = 0; q < 4; q++) begin : g_other
+        logic [1:0] rank_p;
+        logic [1:0] rank_q;
+        assign rank_p = aged[p][b] ? 2'd2 : (blocking[b][p] ? 2'd1 : 2'd0);
+        assign rank_q = aged[q][b] ? 2'd2 : (blocking[b][q] ? 2'd1 : 2'd0);
+        assign bank_before[b][p][q] = rank_p > rank_q
+                                      || (rank_p == rank_q && 2'(p - bank_pointer[b]) < 2'(q - bank_pointer[b]));
+      end
+    end
+  end
+
+  for (genvar p = 0; p < 4; p++) begin : g_port_order
+    for (genvar x = 0; x < 4; x++) begin : g_bank
+      for (genvar y = 0; y < 4; y++) begin : g_other
+        logic rotation;
+        assign rotation = 2'(x - port_pointer[p]) < 2'(y - port_pointer[p]);
+        if (x < y) begin : g_below
+          assign port_before[p][x][y] = aged[p][x] != aged[p][y] ? aged[p][x]
+                                        : (aged[p][x] ? port_order[p][pair(x, y)] : rotation);
+        end else if (x > y) begin : g_above
+          assign port_before[p][x][y] = aged[p][x] != aged[p][y] ? aged[p][x]
+                                        : (aged[p][x] ? !port_order[p][pair(y, x)] : rotation);
+        end else begin : g_same
+          assign port_before[p][x][y] = 1'b0;
+        end
+      end
     end
   end
 
-  // each bank picks a port, each port accepts one bank
-  for (genvar b = 0; b < 4; b++) begin : g_pick
-    assign pick[b] = round_robin(eligible[b], bank_pointer[b]);
+  // first round, each bank picks a port and each port accepts one bank
+  for (genvar b = 0; b < 4; b++) begin : g_first_pick
+    assign first_pick[b] = first_of(waiting[b], bank_before[b]);
   end
 
-  for (genvar p = 0; p < 4; p++) begin : g_accept
+  for (genvar p = 0; p < 4; p++) begin : g_first_accept
     for (genvar b = 0; b < 4; b++) begin : g_offer
-      assign offer[p][b] = pick[b][p];
+      assign first_offer[p][b] = first_pick[b][p] && !bank_hold[b];
     end
-    assign grant[p]        = round_robin(offer[p], port_pointer[p]);
-    assign port_granted[p] = |grant[p];
-    assign port_winner[p]  = encode(grant[p]);
+    assign first_grant[p]       = first_of(first_offer[p], port_before[p]);
+    assign first_port_winner[p] = encode(first_grant[p]);
+    // a port with an offer accepts one, so the offers tell which ports are taken
+    assign first_port_taken[p] = |first_offer[p];
+  end
+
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
+      assign remaining[b][p] = waiting[b][p] && !first_port_taken[p];
+    end
+    assign second_pick[b] = first_of(remaining[b], bank_before[b]);
+  end
+
+  for (genvar p = 0; p < 4; p++) begin : g_second_accept
+    for (genvar b = 0; b < 4; b++) begin : g_offer
+      assign second_offer[p][b] = second_pick[b][p] && !first_bank_granted[b] && !bank_hold[b];
+    end
+    assign second_grant[p] = first_of(second_offer[p], port_before[p]);
+    assign grant[p]        = first_grant[p] | second_grant[p];
   end
 
   for (genvar b = 0; b < 4; b++) begin : g_bank_grant
@@ -85,23 +175,51 @@
       assign bank_grant[b][p] = grant[p][b];
     end
     assign bank_granted[b] = |bank_grant[b];
-    assign bank_winner[b]  = encode(bank_grant[b]);
   end
 
-  // pointers move past the winner
+  // Pointers move past first-round grants. A bank that a port takes in the
+  // first round also goes behind the port's other banks, so that grants to
+  // other banks never move an aged head's bank back at its port.
   always_ff @(posedge clk) begin
     if (rst) begin
       bank_pointer <= '0;
       port_pointer <= '0;
+      port_order   <= {4{6'b111111}};
     end else begin
       for (int b = 0; b < 4; b++) begin
-        if (bank_granted[b]) begin
-          bank_pointer[b] <= bank_winner[b] + 2'd1;
+        if (first_bank_granted[b]) begin
+          bank_pointer[b] <= first_bank_winner[b] + 2'd1;
+        end
+      end
+      for (int p = 0; p < 4; p++) begin
+        if (|first_grant[p]) begin
+          port_pointer[p] <= first_port_winner[p] + 2'd1;
+        end
+        for (int x = 0; x < 4; x++) begin
+          for (int y = x + 1; y < 4; y++) begin
+            if (first_grant[p][x]) begin
+              port_order[p][pair(x, y)] <= 1'b0;
+            end else if (first_grant[p][y]) begin
+              port_order[p][pair(x, y)] <= 1'b1;
+            end
+          end
         end
       end
+    end
+  end
+
+  // a head ages in each cycle in which it is eligible and not granted
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      losses <= '0;
+    end else begin
       for (int p = 0; p < 4; p++) begin
-        if (port_granted[p]) begin
-          port_pointer[p] <= port_winner[p] + 2'd1;
+        for (int b = 0; b < 4; b++) begin
+          if (grant[p][b]) begin
+            losses[p][b] <= 3'd0;
+          end else if (eligible[b][p] && !aged[p][b]) begin
+            losses[p][b] <= losses[p][b] + 3'd1;
+          end
         end
       end
     end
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
