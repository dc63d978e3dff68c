--- rtl/ple_continuity_scorer.sv
+++ rtl/ple_continuity_scorer.sv
@@ -195,8 +195,8 @@
   endgenerate
 
   // TOLERANCE READ-BACK
-  always_ff @(posedge clk or negedge rst_core_n) begin
-    if (!rst_core_n) begin
+  always_ff @(posedge clk or negedge rst_dp_n) begin
+    if (!rst_dp_n) begin
       tolerance_readback <= TOLERANCE_RESET;
     end else begin
       tolerance_readback <= tolerance[8*tolerance_select +: 8];
