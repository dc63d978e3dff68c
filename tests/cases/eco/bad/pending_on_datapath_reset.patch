--- rtl/ple_continuity_scorer.sv
+++ rtl/ple_continuity_scorer.sv
@@ -172,8 +172,8 @@
   assign tolerance_boundary = !result_valid || result_phase == LAST_PHASE;
   assign tolerance_apply = tolerance_pending && tolerance_boundary;
 
-  always_ff @(posedge clk or negedge rst_core_n) begin
-    if (!rst_core_n) begin
+  always_ff @(posedge clk or negedge rst_dp_n) begin
+    if (!rst_dp_n) begin
       tolerance_pending <= 1'b0;
     end else if (cfg_write && (tolerance_all || tolerance_one)) begin
       tolerance_pending <= 1'b1;
