--- a/rtl/tce_bank.sv
+++ b/rtl/tce_bank.sv
@@ -421,6 +421,7 @@
     .free_parity_event  (free_parity_event),
     .append_error_event (append_error_event),
     .fire_event         (fire_valid),
+    .access             (core_access_valid),
     .address            (core_address),
     .write              (core_write),
     .read_data          (core_read_data),
--- a/rtl/tce_bank_registers.sv
+++ b/rtl/tce_bank_registers.sv
@@ -14,6 +14,7 @@
   input  logic        append_error_event,
   input  logic        fire_event,
 
+  input  logic        access,
   input  logic [7:0]  address,
   input  logic        write,
   output logic [31:0] read_data,
@@ -27,45 +28,57 @@
   logic [15:0] free_parity_count;
   logic [15:0] append_error_count;
   logic [31:0] fire_count;
+  logic [7:1]  clear;
 
-  // saturating event counters
+  // a served write to 0x11 to 0x17 clears that counter in its access cycle
+  always_comb begin
+    for (int i = 1; i < 8; i++) begin
+      clear[i] = access && write && address == 8'h10 + 8'(i);
+    end
+  end
+
+  // saturating event counters; a clear wins over an event in its cycle
   always_ff @(posedge clk) begin
-    if (rst) begin
-      sec_count          <= 16'd0;
-      ded_count          <= 16'd0;
-      pop_parity_count   <= 16'd0;
-      walk_parity_count  <= 16'd0;
-      free_parity_count  <= 16'd0;
+    if (rst || clear[1]) begin
+      sec_count <= 16'd0;
+    end else if (sec_event && !(&sec_count)) begin
+      sec_count <= sec_count + 16'd1;
+    end
+    if (rst || clear[2]) begin
+      ded_count <= 16'd0;
+    end else if (ded_event && !(&ded_count)) begin
+      ded_count <= ded_count + 16'd1;
+    end
+    if (rst || clear[3]) begin
+      pop_parity_count <= 16'd0;
+    end else if (pop_parity_event && !(&pop_parity_count)) begin
+      pop_parity_count <= pop_parity_count + 16'd1;
+    end
+    if (rst || clear[4]) begin
+      walk_parity_count <= 16'd0;
+    end else if (walk_parity_event && !(&walk_parity_count)) begin
+      walk_parity_count <= walk_parity_count + 16'd1;
+    end
+    if (rst || clear[5]) begin
+      free_parity_count <= 16'd0;
+    end else if (free_parity_event && !(&free_parity_count)) begin
+      free_parity_count <= free_parity_count + 16'd1;
+    end
+    if (rst || clear[6]) begin
       append_error_count <= 16'd0;
-      fire_count         <= 32'd0;
-    end else begin
-      if (sec_event && !(&sec_count)) begin
-        sec_count <= sec_count + 16'd1;
-      end
-      if (ded_event && !(&ded_count)) begin
-        ded_count <= ded_count + 16'd1;
-      end
-      if (pop_parity_event && !(&pop_parity_count)) begin
-        pop_parity_count <= pop_parity_count + 16'd1;
-      end
-      if (walk_parity_event && !(&walk_parity_count)) begin
-        walk_parity_count <= walk_parity_count + 16'd1;
-      end
-      if (free_parity_event && !(&free_parity_count)) begin
-        free_parity_count <= free_parity_count + 16'd1;
-      end
-      if (append_error_event && !(&append_error_count)) begin
-        append_error_count <= append_error_count + 16'd1;
-      end
-      if (fire_event && !(&fire_count)) begin
-        fire_count <= fire_count + 32'd1;
-      end
+    end else if (append_error_event && !(&append_error_count)) begin
+      append_error_count <= append_error_count + 16'd1;
+    end
+    if (rst || clear[7]) begin
+      fire_count <= 32'd0;
+    end else if (fire_event && !(&fire_count)) begin
+      fire_count <= fire_count + 32'd1;
     end
   end
 
-  // register map, all read-only
+  // register map: the event counters clear on a write, the rest are read-only
   always_comb begin
-    address_ok = !write;
+    address_ok = !write || (address >= 8'h11 && address <= 8'h17);
     case (address)
       8'h10:   read_data = {30'd0, allocation_stopped, init_done};
       8'h11:   read_data = {16'd0, sec_count};
--- a/rtl/tce_fire_arbiter.sv
+++ b/rtl/tce_fire_arbiter.sv
@@ -14,6 +14,7 @@
   output logic                fire_link_up,
   output logic [3:0]          credit_count,
   output logic                credit_overflow,
+  input  logic                overflow_clear,
   output logic                active
 );
 
@@ -110,14 +111,19 @@
       link_up         <= 1'b0;
       credit_seen     <= 1'b0;
       credit_count    <= 4'd0;
-      credit_overflow <= 1'b0;
     end else begin
       link_up      <= 1'b1;
       credit_seen  <= fire_credit && link_up;
       credit_count <= credit_count + {3'd0, credit_taken} - {3'd0, send};
-      if (credit_seen && !credit_taken) begin
-        credit_overflow <= 1'b1;
-      end
+    end
+  end
+
+  // the overflow flag; a clear wins over a credit at the limit in its cycle
+  always_ff @(posedge clk) begin
+    if (rst || overflow_clear) begin
+      credit_overflow <= 1'b0;
+    end else if (credit_seen && !credit_taken) begin
+      credit_overflow <= 1'b1;
     end
   end
 
--- a/rtl/tce_ring_node.sv
+++ b/rtl/tce_ring_node.sv
@@ -120,18 +120,17 @@
   always_ff @(posedge ring_clk) begin
     if (ring_rst) begin
       state         <= RECEIVE;
-      byte_count    <= 3'd0;
-      frame_header  <= 8'h0;
-      frame_address <= 8'h0;
-      frame_data    <= 32'h0;
+      byte_count         <= 3'd0;
+      frame_header[6:0]  <= 7'h0;
+      frame_data         <= 32'h0;
       scratch       <= 32'h0;
     end else begin
       case (state)
         RECEIVE: begin
           if (ring_in_valid) begin
             case (byte_count)
-              3'd0:    frame_header      <= ring_in_data;
-              3'd1:    frame_address     <= ring_in_data;
+              3'd0:    frame_header[6:0] <= ring_in_data[6:0];
+              3'd1:    ;
               3'd2:    frame_data[7:0]   <= ring_in_data;
               3'd3:    frame_data[15:8]  <= ring_in_data;
               3'd4:    frame_data[23:16] <= ring_in_data;
@@ -202,6 +201,15 @@
         end
       endcase
     end
+
+    // The write flag and address stay through a ring reset, so that a core
+    // access still in flight decodes the register that it was sent for.
+    if (state == RECEIVE && ring_in_valid && byte_count == 3'd0) begin
+      frame_header[7] <= ring_in_data[7];
+    end
+    if (state == RECEIVE && ring_in_valid && byte_count == 3'd1) begin
+      frame_address <= ring_in_data;
+    end
   end
 
   // outgoing byte
--- a/rtl/tce_spine.sv
+++ b/rtl/tce_spine.sv
@@ -57,7 +57,8 @@
   logic [1:0][3:0]       credit_count;
   logic [1:0]            credit_overflow;
 
-  logic                  unused_access_valid;
+  logic                  core_access_valid;
+  logic [1:0]            overflow_clear;
   logic                  core_write;
   logic [7:0]            core_address;
   logic [31:0]           unused_write_data;
@@ -125,7 +126,7 @@
   for (genvar f = 0; f < 2; f++) begin : g_fire_gate
     tce_clock_gate u_gate (
       .clk       (clk),
-      .enable    (fire_active[f] || core_rst),
+      .enable    (fire_active[f] || core_rst || overflow_clear[f]),
       .test_mode (test_mode),
       .gated_clk (fire_clk[f])
     );
@@ -200,6 +201,7 @@
       .fire_link_up      (fire_link_up[f]),
       .credit_count      (credit_count[f]),
       .credit_overflow   (credit_overflow[f]),
+      .overflow_clear    (overflow_clear[f]),
       .active            (fire_active[f])
     );
   end
@@ -217,7 +219,7 @@
     .ring_in_data      (ring_in_data),
     .ring_out_valid    (ring_to_banks_valid),
     .ring_out_data     (ring_to_banks_data),
-    .core_access_valid (unused_access_valid),
+    .core_access_valid (core_access_valid),
     .core_write        (core_write),
     .core_address      (core_address),
     .core_write_data   (unused_write_data),
@@ -233,12 +235,14 @@
     .bank_init_done  (bank_init_done),
     .credit_count    (credit_count),
     .credit_overflow (credit_overflow),
+    .core_access     (core_access_valid),
     .core_write      (core_write),
     .core_address    (core_address),
     .core_read_data  (core_read_data),
     .core_address_ok (core_address_ok),
     .core_ready      (core_ready),
-    .active          (registers_active)
+    .active          (registers_active),
+    .overflow_clear  (overflow_clear)
   );
 
   // ring return to the pins
--- a/rtl/tce_spine_registers.sv
+++ b/rtl/tce_spine_registers.sv
@@ -4,12 +4,14 @@
   input  logic [3:0]          bank_init_done,
   input  logic [1:0][3:0]     credit_count,
   input  logic [1:0]          credit_overflow,
+  input  logic                core_access,
   input  logic                core_write,
   input  logic [7:0]          core_address,
   output logic [31:0]         core_read_data,
   output logic                core_address_ok,
   output logic                core_ready,
-  output logic                active
+  output logic                active,
+  output logic [1:0]          overflow_clear
 );
 
   localparam logic [7:0] FIRE0_CREDIT_ADDRESS = 8'h10;
@@ -27,9 +29,15 @@
 
   assign active = core_ready != (&bank_init_done);
 
+  // a served write to fire0_credit or fire1_credit clears that port's
+  // overflow flag in its access cycle
+  assign overflow_clear[0] = core_access && core_write && core_address == FIRE0_CREDIT_ADDRESS;
+  assign overflow_clear[1] = core_access && core_write && core_address == FIRE1_CREDIT_ADDRESS;
+
   always_comb begin
     core_read_data  = 32'h0;
-    core_address_ok = !core_write;
+    core_address_ok = !core_write || core_address == FIRE0_CREDIT_ADDRESS
+                      || core_address == FIRE1_CREDIT_ADDRESS;
     case (core_address)
       FIRE0_CREDIT_ADDRESS: core_read_data[4:0] = {credit_overflow[0], credit_count[0]};
       FIRE1_CREDIT_ADDRESS: core_read_data[4:0] = {credit_overflow[1], credit_count[1]};
