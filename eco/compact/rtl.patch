--- a/rtl/tce_bank.sv
+++ b/rtl/tce_bank.sv
@@ -30,7 +30,8 @@
   output logic [7:0]  ring_out_data
 );
 
-  localparam int HAZARD_DEPTH = 20;
+  // compact derivative: the lowest depth that the specification accepts
+  localparam int HAZARD_DEPTH = 8;
   localparam int ID_WIDTH     = $clog2(HAZARD_DEPTH);
 
   // chains are stitched after placement
