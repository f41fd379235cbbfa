diff -ru a/tb/tce_tb.sv b/tb/tce_tb.sv
--- a/tb/tce_tb.sv
+++ b/tb/tce_tb.sv
@@ -204,6 +204,35 @@
   bit          keep_model;
   bit          shifting;
 
+  // allocation model
+  localparam int AGE_LIMIT         = 7;
+  localparam int WAIT_LIMIT        = 22;
+  localparam int GRANT_TO_RESPONSE = FADD_LATENCY - 2;
+
+  bit          allocation_modeled;
+  int          allocation_queue [PORTS][BANKS][$];
+  int          allocation_register [PORTS];
+  int          allocation_accepted [PORTS];
+  int          allocation_ordered [PORTS][$];
+  int          bank_pointer [BANKS];
+  int          port_pointer [PORTS];
+  longint      port_taken [PORTS][BANKS];
+  int          head_losses [PORTS][BANKS];
+  int          head_wait [PORTS][BANKS];
+  bit          bank_taking [BANKS];
+  int          allocation_peak_wait;
+  longint      predicted_grant [int];
+  longint      observed_grant [int];
+  longint      grant_limit [int];
+  int          queue_ahead [int];
+  int          previous_ordered [int];
+  int          last_to_bank [PORTS][BANKS];
+  int          last_ordered [PORTS];
+  int          planned_latency [int];
+  int          latency_ceiling [int];
+  int          contention_worst;
+  int          contention_margin;
+
   logic [7:0]  ring_received [$];
   int          ring_low_edges;
   bit          ring_aborted;
@@ -356,6 +385,9 @@
     end else begin
       port_pending[port].push_back(id);
     end
+    if (allocation_modeled) begin
+      allocation_take(id);
+    end
   endtask
 
   task automatic sample_request(input int port);
@@ -411,6 +443,17 @@
     if (operations[id].opcode == OP_FETCH_ADD && latency > fadd_latency[port][bank]) begin
       fadd_latency[port][bank] = int'(latency);
     end
+    if (queue_ahead.exists(id)) begin
+      check_allocation_latency(id, int'(latency));
+    end
+    if (planned_latency.exists(id) && latency != planned_latency[id]) begin
+      fail($sformatf("rsp%0d after %0d cycles, the allocation rules give %0d (bank %0d)", port, latency,
+                     planned_latency[id], operations[id].counter % BANKS));
+    end
+    if (latency_ceiling.exists(id) && latency > latency_ceiling[id]) begin
+      fail($sformatf("rsp%0d after %0d cycles, an aged head allows at most %0d (bank %0d)", port, latency,
+                     latency_ceiling[id], operations[id].counter % BANKS));
+    end
     if (operations[id].check == CHECK_EXACT) begin
       if (error !== operations[id].expected_error) begin
         fail($sformatf("rsp%0d opcode %0d counter %0d error %0d, expected %0d", port, operations[id].opcode,
@@ -554,6 +597,9 @@
         sample_request(p);
         sample_response(p);
       end
+      if (allocation_modeled) begin
+        allocation_step();
+      end
       for (int f = 0; f < FIRE_PORTS; f++) begin
         sample_fire(f);
         sample_credit(f);
@@ -902,6 +948,293 @@
     end
   endtask
 
+  // slot allocation model
+
+  function automatic bit responds(input int id);
+    return operations[id].opcode != OP_INCREMENT;
+  endfunction
+
+  function automatic int bank_of(input int id);
+    return operations[id].counter % BANKS;
+  endfunction
+
+  // first member at or after the pointer
+  function automatic int rotate(input bit members [4], input int pointer);
+    for (int k = 0; k < 4; k++) begin
+      if (members[(pointer + k) % 4]) begin
+        return (pointer + k) % 4;
+      end
+    end
+    return -1;
+  endfunction
+
+  // among aged offers a port takes the bank that it took least recently in a first round
+  function automatic int least_recent(input bit members [4], input longint taken [4]);
+    int choice;
+    choice = -1;
+    for (int k = 0; k < 4; k++) begin
+      if (!members[k]) begin
+        continue;
+      end
+      if (choice < 0 || taken[k] < taken[choice]) begin
+        choice = k;
+      end
+    end
+    return choice;
+  endfunction
+
+  function automatic int port_choice(input bit members [4], input bit first [4], input longint taken [4],
+                                     input int pointer);
+    bit chosen [4];
+    bit any;
+    any = 1'b0;
+    for (int k = 0; k < 4; k++) begin
+      chosen[k] = members[k] && first[k];
+      any       = any || chosen[k];
+    end
+    return any ? least_recent(chosen, taken) : rotate(members, pointer);
+  endfunction
+
+  function automatic int class_choice(input bit members [4], input bit first [4], input bit second [4],
+                                      input int pointer);
+    bit chosen [4];
+    bit any;
+    any = 1'b0;
+    for (int k = 0; k < 4; k++) begin
+      chosen[k] = members[k] && first[k];
+      any       = any || chosen[k];
+    end
+    if (any) begin
+      return rotate(chosen, pointer);
+    end
+    for (int k = 0; k < 4; k++) begin
+      chosen[k] = members[k] && second[k];
+      any       = any || chosen[k];
+    end
+    if (any) begin
+      return rotate(chosen, pointer);
+    end
+    return rotate(members, pointer);
+  endfunction
+
+  // The model starts from the reset state, so it is started after a core
+  // reset and before the first request is taken. Each port's order after
+  // reset, banks 0 to 3, is kept as if it had taken them in turn just before.
+  task automatic allocation_start();
+    for (int p = 0; p < PORTS; p++) begin
+      allocation_register[p] = -1;
+      allocation_accepted[p] = -1;
+      allocation_ordered[p].delete();
+      port_pointer[p] = 0;
+      for (int b = 0; b < BANKS; b++) begin
+        port_taken[p][b] = cycle - BANKS + b;
+      end
+      last_ordered[p] = -1;
+      for (int b = 0; b < BANKS; b++) begin
+        allocation_queue[p][b].delete();
+        head_losses[p][b]  = 0;
+        head_wait[p][b]    = 0;
+        last_to_bank[p][b] = -1;
+      end
+    end
+    for (int b = 0; b < BANKS; b++) begin
+      bank_pointer[b] = 0;
+      bank_taking[b]  = 1'b0;
+    end
+    allocation_modeled = 1'b1;
+  endtask
+
+  task automatic allocation_take(input int id);
+    int port;
+    int bank;
+    port = operations[id].port;
+    bank = bank_of(id);
+    allocation_accepted[port] = id;
+    queue_ahead[id]           = last_to_bank[port][bank];
+    last_to_bank[port][bank]  = id;
+    if (responds(id)) begin
+      allocation_ordered[port].push_back(id);
+      previous_ordered[id] = last_ordered[port];
+      last_ordered[port]   = id;
+    end
+  endtask
+
+  // one cycle of the two-round allocation, for cycles in which no bank holds
+  task automatic allocation_step();
+    bit eligible [PORTS][BANKS];
+    bit aged [PORTS][BANKS];
+    bit urgent [PORTS][BANKS];
+    bit granted [PORTS][BANKS];
+    bit bank_matched [BANKS];
+    bit port_matched [PORTS];
+    bit bank_served [BANKS];
+    int first_port [BANKS];
+    int pick [BANKS];
+    bit members [4];
+    bit first [4];
+    bit second [4];
+    int head;
+    int id;
+    int choice;
+
+    for (int b = 0; b < BANKS; b++) begin
+      bank_matched[b] = 1'b0;
+      bank_served[b]  = 1'b0;
+      first_port[b]   = -1;
+    end
+    for (int p = 0; p < PORTS; p++) begin
+      port_matched[p] = 1'b0;
+      for (int b = 0; b < BANKS; b++) begin
+        head             = allocation_queue[p][b].size() > 0 ? allocation_queue[p][b][0] : -1;
+        granted[p][b]    = 1'b0;
+        eligible[p][b]   = head >= 0 && !bank_taking[b]
+                           && (!responds(head) || allocation_ordered[p][0] == head);
+        aged[p][b]       = head_losses[p][b] >= AGE_LIMIT;
+        urgent[p][b]     = allocation_queue[p][b].size() == 2
+                           || (allocation_queue[p][b].size() == 1 && allocation_register[p] >= 0
+                               && bank_of(allocation_register[p]) == b);
+      end
+    end
+
+    for (int round = 0; round < 2; round++) begin
+      for (int b = 0; b < BANKS; b++) begin
+        pick[b] = -1;
+        if (!bank_matched[b]) begin
+          for (int p = 0; p < PORTS; p++) begin
+            members[p] = eligible[p][b] && !port_matched[p];
+            first[p]   = aged[p][b];
+            second[p]  = urgent[p][b];
+          end
+          pick[b] = class_choice(members, first, second, bank_pointer[b]);
+        end
+      end
+      for (int p = 0; p < PORTS; p++) begin
+        if (port_matched[p]) begin
+          continue;
+        end
+        for (int b = 0; b < BANKS; b++) begin
+          members[b] = pick[b] == p;
+          first[b]   = aged[p][b];
+        end
+        choice = port_choice(members, first, port_taken[p], port_pointer[p]);
+        if (choice >= 0) begin
+          granted[p][choice]   = 1'b1;
+          port_matched[p]      = 1'b1;
+          bank_matched[choice] = 1'b1;
+          if (round == 0) begin
+            first_port[choice] = p;
+          end
+        end
+      end
+    end
+
+    for (int b = 0; b < BANKS; b++) begin
+      if (first_port[b] >= 0) begin
+        bank_pointer[b]             = (first_port[b] + 1) % PORTS;
+        port_pointer[first_port[b]] = (b + 1) % BANKS;
+        port_taken[first_port[b]][b] = cycle;
+      end
+      for (int p = 0; p < PORTS; p++) begin
+        bank_served[b] = bank_served[b] || granted[p][b];
+      end
+    end
+    for (int p = 0; p < PORTS; p++) begin
+      for (int b = 0; b < BANKS; b++) begin
+        if (granted[p][b]) begin
+          id                  = allocation_queue[p][b].pop_front();
+          predicted_grant[id] = cycle;
+          if (responds(id)) begin
+            void'(allocation_ordered[p].pop_front());
+          end
+          head_losses[p][b] = 0;
+          head_wait[p][b]   = 0;
+        end else if (eligible[p][b]) begin
+          head_wait[p][b]++;
+          if (head_wait[p][b] > allocation_peak_wait) begin
+            allocation_peak_wait = head_wait[p][b];
+          end
+          if (!aged[p][b]) begin
+            head_losses[p][b]++;
+          end
+        end
+      end
+    end
+    for (int b = 0; b < BANKS; b++) begin
+      bank_taking[b] = bank_served[b];
+    end
+
+    // the port register moves into its queue at the end of the cycle
+    for (int p = 0; p < PORTS; p++) begin
+      if (allocation_register[p] >= 0) begin
+        allocation_queue[p][bank_of(allocation_register[p])].push_back(allocation_register[p]);
+      end
+      allocation_register[p] = allocation_accepted[p];
+      allocation_accepted[p] = -1;
+    end
+  endtask
+
+  // latest grant that a wait of WAIT_LIMIT eligible cycles allows. Once a head is
+  // first in its queue and the oldest of its port, the bank takes at most one
+  // operation after each of its eligible cycles and one in its first cycle.
+  function automatic longint latest_grant(input int id);
+    int     chain [$];
+    int     link;
+    int     earlier;
+    longint start;
+
+    // back through the increments ahead whose limits are still open
+    link = id;
+    while (link >= 0 && !grant_limit.exists(link)) begin
+      chain.push_front(link);
+      earlier = queue_ahead[link];
+      link    = (earlier >= 0 && !responds(earlier)) ? earlier : -1;
+    end
+
+    foreach (chain[i]) begin
+      link    = chain[i];
+      start   = operations[link].accept_cycle + 2;
+      earlier = queue_ahead[link];
+      if (earlier >= 0) begin
+        if (responds(earlier)) begin
+          start = (observed_grant[earlier] + 1 > start) ? observed_grant[earlier] + 1 : start;
+        end else begin
+          start = (grant_limit[earlier] + 1 > start) ? grant_limit[earlier] + 1 : start;
+        end
+      end
+      if (responds(link) && previous_ordered[link] >= 0) begin
+        earlier = previous_ordered[link];
+        start   = (observed_grant[earlier] + 1 > start) ? observed_grant[earlier] + 1 : start;
+      end
+      grant_limit[link] = start + 2 * WAIT_LIMIT + 1;
+    end
+    return grant_limit[id];
+  endfunction
+
+  task automatic check_allocation_latency(input int id, input int latency);
+    int port;
+    int ceiling;
+    port               = operations[id].port;
+    observed_grant[id] = operations[id].accept_cycle + latency - GRANT_TO_RESPONSE;
+    ceiling            = int'(latest_grant(id) + GRANT_TO_RESPONSE - operations[id].accept_cycle);
+    if (latency > ceiling) begin
+      fail($sformatf("rsp%0d after %0d cycles, a wait of %0d eligible cycles allows %0d (bank %0d)", port,
+                     latency, WAIT_LIMIT, ceiling, bank_of(id)));
+    end
+    if (latency > contention_worst) begin
+      contention_worst = latency;
+    end
+    if (ceiling - latency < contention_margin) begin
+      contention_margin = ceiling - latency;
+    end
+    if (!predicted_grant.exists(id)) begin
+      fail($sformatf("rsp%0d after %0d cycles, before the allocation rules grant it (bank %0d)", port, latency,
+                     bank_of(id)));
+    end else if (latency != predicted_grant[id] + GRANT_TO_RESPONSE - operations[id].accept_cycle) begin
+      fail($sformatf("rsp%0d after %0d cycles, the allocation rules give %0d (bank %0d)", port, latency,
+                     predicted_grant[id] + GRANT_TO_RESPONSE - operations[id].accept_cycle, bank_of(id)));
+    end
+  endtask
+
   // random traffic
 
   function automatic int private_counter(input int port, input int bank, input int slot);
@@ -2751,6 +3084,396 @@
     finish_traffic();
   endtask
 
+  // slot allocation run
+
+  function automatic int planned(input int port, input logic [1:0] opcode, input int counter, input longint at,
+                                 input int latency = 0);
+    int id;
+    id = issue(port, opcode, counter, 40'(port + 1), 12'h0, CHECK_EXACT, at - 1);
+    if (latency > 0) begin
+      planned_latency[id] = latency;
+    end
+    return id;
+  endfunction
+
+  task automatic check_accepts(input int ids [$], input longint at [$]);
+    foreach (ids[i]) begin
+      if (operations[ids[i]].accept_cycle != at[i]) begin
+        fail($sformatf("port %0d took its planned request in cycle %0d, not %0d", operations[ids[i]].port,
+                       operations[ids[i]].accept_cycle, at[i]));
+      end
+    end
+  endtask
+
+  // a lone head for every bank and port moves each pointer one past its own number
+  task automatic set_pointers();
+    int     ids [$];
+    longint at [$];
+    longint start;
+    start = cycle + 6;
+    for (int p = 0; p < PORTS; p++) begin
+      ids.push_back(planned(p, OP_FETCH_ADD, counter_number(p, 300), start, FADD_LATENCY));
+      at.push_back(start);
+    end
+    wait_quiet();
+    check_accepts(ids, at);
+  endtask
+
+  // banks 0 and 1 both pick port 0 first and port 0 takes bank 1, so bank 0 takes
+  // port 1 in the second round. Its pointer stays behind port 2, which puts port 0
+  // ahead of port 2 two cycles later.
+  task automatic second_round_case();
+    int     ids [$];
+    longint at [$];
+    longint start;
+    start = cycle + 10;
+    ids.push_back(planned(2, OP_FETCH_ADD, counter_number(0, 301), start - 4, FADD_LATENCY));
+    ids.push_back(planned(3, OP_FETCH_ADD, counter_number(1, 301), start - 4, FADD_LATENCY));
+    ids.push_back(planned(0, OP_INCREMENT, counter_number(0, 302), start - 3));
+    ids.push_back(planned(0, OP_FETCH_ADD, counter_number(1, 302), start - 2, FADD_LATENCY));
+    ids.push_back(planned(1, OP_FETCH_ADD, counter_number(0, 303), start - 2, FADD_LATENCY));
+    ids.push_back(planned(2, OP_FETCH_ADD, counter_number(0, 304), start, FADD_LATENCY + 2));
+    at = '{start - 4, start - 4, start - 3, start - 2, start - 2, start};
+    wait_quiet();
+    check_accepts(ids, at);
+  endtask
+
+  // urgent queue of port 1 ahead of port 3, which the pointer of bank 0 favours
+  task automatic urgent_case(input bit arriving);
+    int     ids [$];
+    longint at [$];
+    longint start;
+    start = cycle + 10;
+    if (arriving) begin
+      ids.push_back(planned(1, OP_INCREMENT, counter_number(0, 306), start - 2));
+      ids.push_back(planned(1, OP_INCREMENT, counter_number(0, 306), start - 1));
+      ids.push_back(planned(3, OP_FETCH_ADD, counter_number(0, 307), start - 2, FADD_LATENCY + 2));
+      at = '{start - 2, start - 1, start - 2};
+    end else begin
+      ids.push_back(planned(2, OP_INCREMENT, counter_number(0, 305), start - 4));
+      ids.push_back(planned(1, OP_INCREMENT, counter_number(0, 306), start - 3));
+      ids.push_back(planned(1, OP_INCREMENT, counter_number(0, 306), start - 2));
+      ids.push_back(planned(3, OP_FETCH_ADD, counter_number(0, 307), start - 2, FADD_LATENCY + 2));
+      at = '{start - 4, start - 3, start - 2, start - 2};
+    end
+    wait_quiet();
+    check_accepts(ids, at);
+  endtask
+
+  // the other ports keep urgent queues for one bank
+  task automatic flood(input int bank, input int port, input int length, input int index);
+    for (int k = 0; k < length; k++) begin
+      for (int q = 0; q < PORTS; q++) begin
+        if (q != port) begin
+          void'(issue(q, OP_INCREMENT, counter_number(bank, index + q), 40'd1));
+        end
+      end
+    end
+  endtask
+
+  // the lone head ages after 7 grants to other ports and goes first at its bank,
+  // and at its port too while another bank offers the port a stream of its own
+  task automatic aged_case(input int port, input int bank, input bit second_stream);
+    int id;
+    int other;
+    other = (bank + 1) % BANKS;
+    flood(bank, port, 40, 310);
+    cycles(30);
+    id = issue(port, OP_FETCH_ADD, counter_number(bank, 314 + port), 40'd1);
+    latency_ceiling[id] = FADD_LATENCY + 2 * AGE_LIMIT + 1;
+    if (second_stream) begin
+      for (int k = 0; k < 24; k++) begin
+        void'(issue(port, OP_INCREMENT, counter_number(other, 318 + port), 40'd1));
+      end
+      void'(issue(port, OP_FETCH_ADD, counter_number(other, 318 + port), 40'd0));
+    end
+    wait_quiet();
+  endtask
+
+  // set behind increments, then a read of another bank that must not pass it
+  task automatic order_case();
+    int counter;
+    counter = counter_number(0, 326);
+    flood(0, 0, 30, 322);
+    cycles(20);
+    void'(issue(0, OP_INCREMENT, counter, 40'd5));
+    void'(issue(0, OP_INCREMENT, counter, 40'd7));
+    void'(issue(0, OP_SET, counter, 40'd100));
+    void'(issue(0, OP_FETCH_ADD, counter_number(1, 326), 40'd1));
+    void'(issue(0, OP_INCREMENT, counter, 40'd3));
+    void'(issue(0, OP_FETCH_ADD, counter, 40'd0));
+    wait_quiet();
+  endtask
+
+  // traffic without lists, so that no bank holds, either on bank 0 from ports 1 to 3 or uniform
+  task automatic contention_traffic(input int count_per_port, input bit hot, input int index);
+    int bank;
+    int choice;
+    int counter;
+    for (int n = 0; n < count_per_port; n++) begin
+      for (int p = 0; p < PORTS; p++) begin
+        bank    = (hot && p > 0 && chance(90)) ? 0 : random_below(BANKS);
+        counter = counter_number(bank, index + 4 * p + random_below(4));
+        choice  = random_below(100);
+        if (choice < ((hot && p == 0) ? 50 : 75)) begin
+          void'(issue(p, OP_INCREMENT, counter, 40'(random_range(1, 9))));
+        end else if (choice < 95) begin
+          void'(issue(p, OP_FETCH_ADD, counter, 40'(random_range(0, 9))));
+        end else begin
+          void'(issue(p, OP_SET, counter, 40'(random_range(0, 500))));
+        end
+      end
+    end
+    wait_quiet();
+  endtask
+
+  // appends in falling order insert at the head, so bank 0 holds while the other
+  // ports queue for it, and port 2 reads bank 2 behind an append to bank 0
+  task automatic hold_case();
+    int counter;
+    counter = counter_number(0, 380);
+    for (int k = 0; k < 12; k++) begin
+      void'(append(3, counter, 40'(200 - k)));
+    end
+    for (int k = 0; k < 8; k++) begin
+      void'(issue(0, OP_INCREMENT, counter_number(0, 381), 40'd1));
+      void'(issue(0, OP_FETCH_ADD, counter_number(1, 381), 40'd1));
+      void'(issue(1, OP_FETCH_ADD, counter_number(0, 382), 40'd1));
+    end
+    void'(issue(2, OP_INCREMENT, counter_number(0, 383), 40'd4));
+    void'(issue(2, OP_INCREMENT, counter_number(0, 383), 40'd4));
+    void'(append(2, counter_number(0, 383), 40'd10));
+    void'(issue(2, OP_FETCH_ADD, counter_number(2, 383), 40'd1));
+    void'(issue(2, OP_INCREMENT, counter_number(0, 383), 40'd2));
+    wait_quiet();
+    void'(issue(3, OP_INCREMENT, counter, 40'd200));
+    wait_quiet();
+  endtask
+
+  task automatic case_verdict(input string name, input int errors_before);
+    $display("%s: %s", name, error_count == errors_before ? "PASS" : "FAIL");
+  endtask
+
+  // Appends that the count has reached fire at their grant. While the command
+  // engine drains nothing, HOLD_FILL_FIRES of them fill its buffer, the
+  // spine's buffer for the bank (one place for each link credit) and the
+  // bank's fire queue up to the level at which the bank raises hold. The
+  // first credit back sends a word from the spine's buffer to the fire port,
+  // and in that cycle the spine returns the place to the bank, whose queue
+  // sends a word and drops below the level. Hold is a register of that level,
+  // so it is low from the second cycle after the word is on the fire port.
+  localparam int LINK_CREDITS         = 4;
+  localparam int HOLD_FIRE_LEVEL      = 11;
+  localparam int HOLD_FILL_FIRES      = FIRE_CREDITS + LINK_CREDITS + HOLD_FIRE_LEVEL;
+  localparam int HOLD_FALL_AFTER_FIRE = 2;
+
+  task automatic hold_fall_case(input int bank, input int port);
+    int     fire_port;
+    int     fill_port;
+    int     fill_counter;
+    int     id;
+    int     waited;
+    int     errors_before;
+    longint fall;
+    longint grant;
+    string  name;
+    name          = $sformatf("hold_fall bank %0d port %0d", bank, port);
+    errors_before = error_count;
+    fire_port     = bank % FIRE_PORTS;
+    fill_port     = (port + 1) % PORTS;
+    fill_counter  = counter_number(bank, 400 + port);
+    wait_quiet();
+
+    sink_hold[fire_port] = 1'b1;
+    for (int k = 0; k < HOLD_FILL_FIRES; k++) begin
+      void'(append(fill_port, fill_counter, 40'd0));
+    end
+    wait_ports();
+    cycles(30);
+    if (sink_occupancy[fire_port] != FIRE_CREDITS || sink_credits[fire_port] != 0) begin
+      fail($sformatf("%s: fire%0d holds %0d words and %0d credits before the release", name, fire_port,
+                     sink_occupancy[fire_port], sink_credits[fire_port]));
+    end
+
+    // the request waits on the held bank
+    id = issue(port, OP_FETCH_ADD, counter_number(bank, 404 + port), 40'd1);
+    cycles(40);
+    if (!operations[id].accepted || operations[id].done) begin
+      fail($sformatf("%s: the request was %s while the bank held", name,
+                     operations[id].accepted ? "answered" : "not taken"));
+    end
+
+    tracked_counter[bank] = fill_counter;
+    tracked_fires[bank]   = 0;
+    sink_hold[fire_port]  = 1'b0;
+    waited = 0;
+    while (tracked_fires[bank] == 0 && waited < 40) begin
+      @(negedge clk);
+      waited++;
+    end
+    fall = tracked_first[bank] + HOLD_FALL_AFTER_FIRE;
+    wait_done(id, 100);
+    grant = cycle - GRANT_TO_RESPONSE;
+    tracked_counter[bank] = -1;
+    if (tracked_fires[bank] == 0 || !operations[id].done) begin
+      fail($sformatf("%s: no fire or no response after the release", name));
+    end else if (grant != fall) begin
+      fail($sformatf("%s: hold falls in cycle %0d, the request is granted in cycle %0d", name, fall, grant));
+    end else begin
+      $display("%s: hold falls in cycle %0d, granted in cycle %0d", name, fall, grant);
+    end
+    wait_quiet();
+    case_verdict(name, errors_before);
+  endtask
+
+  task automatic test_hold_fall();
+    for (int b = 0; b < BANKS; b++) begin
+      hold_fall_case(b, (b + 1) % PORTS);
+    end
+  endtask
+
+  // First grants after a core reset, from the reset state: every pointer at
+  // port or bank 0 and each port's order banks 0, 1, 2 and 3. The requests
+  // issued before ready rises are taken in that cycle (a), the rest after it.
+  task automatic reset_allocation();
+    allocation_modeled = 1'b0;
+    wait_quiet();
+    core_reset();
+    allocation_start();
+  endtask
+
+  task automatic check_reset_accepts(input string name, input int ids [$], input longint offsets [$]);
+    longint at [$];
+    wait_ready();
+    for (int p = 1; p < PORTS; p++) begin
+      if (ready_first_cycle[p] != ready_first_cycle[0]) begin
+        fail($sformatf("%s: ready rose in cycle %0d at port %0d and %0d at port 0", name, ready_first_cycle[p], p,
+                       ready_first_cycle[0]));
+      end
+    end
+    wait_quiet();
+    foreach (offsets[i]) begin
+      at.push_back(ready_first_cycle[0] + offsets[i]);
+    end
+    check_accepts(ids, at);
+  endtask
+
+  // All four ports ask one bank in cycle a, and the bank takes them from port 0 on.
+  task automatic reset_bank_case(input int bank);
+    int     ids [$];
+    longint offsets [$];
+    int     errors_before;
+    string  name;
+    name          = $sformatf("reset_grants bank %0d", bank);
+    errors_before = error_count;
+    reset_allocation();
+    for (int p = 0; p < PORTS; p++) begin
+      ids.push_back(planned(p, OP_FETCH_ADD, counter_number(bank, 410 + p), 0, FADD_LATENCY + 2 * p));
+      offsets.push_back(0);
+    end
+    check_reset_accepts(name, ids, offsets);
+    case_verdict(name, errors_before);
+  endtask
+
+  // Bank 3 takes port 0 ahead of port 1 in a + 2, while bank 0 takes port 2.
+  // In a + 4 banks 0 and 3 both pick port 1, whose pointer still stands at
+  // bank 0, so it takes its read of bank 0 first (latency 11), the increment
+  // of bank 3 in a + 5 and the read behind it in a + 7 (latency 13). Any
+  // other pointer would take bank 3 first.
+  task automatic reset_port_case();
+    int     ids [$];
+    longint offsets [$];
+    int     errors_before;
+    string  name;
+    name          = "reset_grants port pointer";
+    errors_before = error_count;
+    reset_allocation();
+    ids.push_back(planned(0, OP_FETCH_ADD, counter_number(3, 414), 0, FADD_LATENCY));
+    ids.push_back(planned(1, OP_INCREMENT, counter_number(3, 415), 0));
+    ids.push_back(planned(2, OP_FETCH_ADD, counter_number(0, 416), 0, FADD_LATENCY));
+    ids.push_back(planned(1, OP_FETCH_ADD, counter_number(0, 417), 0, FADD_LATENCY + 1));
+    ids.push_back(planned(1, OP_FETCH_ADD, counter_number(3, 415), 0, FADD_LATENCY + 3));
+    offsets = '{0, 0, 0, 1, 2};
+    check_reset_accepts(name, ids, offsets);
+    case_verdict(name, errors_before);
+  endtask
+
+  // Ports 0, 1 and 3 keep urgent queues for banks 0 and 3, which then take
+  // an op in a + 2 and every second cycle after. Port 2 first takes bank 1
+  // alone, which moves its pointer to bank 2 and puts bank 1 last in its
+  // order. Its read of bank 0 (taken in t) and increment of bank 3 (t + 1)
+  // are both first eligible in t + 3, lose together for 2 x 7 cycles and are
+  // aged in t + 17. Both banks then pick port 2, which takes bank 0, the bank
+  // that it accepted least recently, though its pointer would take bank 3.
+  task automatic reset_aged_case();
+    int     ids [$];
+    longint offsets [$];
+    int     flood_ports [3];
+    int     errors_before;
+    int     start;
+    string  name;
+    name          = "reset_grants aged order";
+    errors_before = error_count;
+    flood_ports   = '{0, 1, 3};
+    reset_allocation();
+    ids.push_back(planned(2, OP_INCREMENT, counter_number(1, 418), 0));
+    offsets.push_back(0);
+    for (int k = 0; k < 16; k++) begin
+      foreach (flood_ports[i]) begin
+        void'(issue(flood_ports[i], OP_INCREMENT, counter_number((k + i) % 2 == 0 ? 0 : 3, 420 + flood_ports[i]),
+                    40'd1));
+      end
+    end
+
+    // t is odd in cycles after a, so bank 0 takes an op in t + 2
+    wait_ready();
+    start = 21;
+    ids.push_back(planned(2, OP_FETCH_ADD, counter_number(0, 419), ready_first_cycle[2] + start,
+                          GRANT_TO_RESPONSE + 3 + 2 * AGE_LIMIT));
+    ids.push_back(planned(2, OP_INCREMENT, counter_number(3, 419), ready_first_cycle[2] + start + 1));
+    offsets.push_back(start);
+    offsets.push_back(start + 1);
+    check_reset_accepts(name, ids, offsets);
+    case_verdict(name, errors_before);
+  endtask
+
+  task automatic test_reset_grants();
+    for (int b = 0; b < BANKS; b++) begin
+      reset_bank_case(b);
+    end
+    reset_port_case();
+    reset_aged_case();
+    allocation_modeled = 1'b0;
+  endtask
+
+  task automatic test_allocation();
+    contention_worst  = 0;
+    contention_margin = 1000;
+    allocation_start();
+    set_pointers();
+    second_round_case();
+    urgent_case(1'b0);
+    urgent_case(1'b1);
+    for (int p = 0; p < PORTS; p++) begin
+      for (int b = 0; b < BANKS; b++) begin
+        aged_case(p, b, 1'b0);
+        aged_case(p, b, 1'b1);
+      end
+    end
+    order_case();
+    contention_traffic(300, 1'b1, 330);
+    contention_traffic(300, 1'b0, 350);
+    allocation_modeled = 1'b0;
+    $display("FIGURE allocation_wait_cycles %0d", allocation_peak_wait);
+    $display("FIGURE contention_fadd_latency_cycles %0d", contention_worst);
+    $display("FIGURE contention_latency_margin_cycles %0d", contention_margin);
+    hold_case();
+
+    // the bench is held to twelve runs, so this run also takes the hold and reset cases
+    test_hold_fall();
+    test_reset_grants();
+  endtask
+
   // main
 
   initial begin
@@ -2783,6 +3506,8 @@
     ring_aborted       = 1'b0;
     fairness_bank      = -1;
     keep_model         = 1'b0;
+    allocation_modeled = 1'b0;
+    allocation_peak_wait = 0;
     tce_sram_fault_pkg::fault_bank    = 0;
     tce_sram_fault_pkg::fault_macro   = 0;
     tce_sram_fault_pkg::fault_addr    = 0;
@@ -2851,6 +3576,9 @@
       "ring":     test_ring();
       "turns":    test_turns();
       "saturate": test_saturate();
+      "allocation": test_allocation();
+      "hold_fall": test_hold_fall();
+      "reset_grants": test_reset_grants();
       default:    fail($sformatf("unknown test %s", test_name));
     endcase
     wait_quiet();
