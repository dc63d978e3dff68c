--- rtl/ple_continuity_scorer.sv
+++ rtl/ple_continuity_scorer.sv
@@ -170,7 +170,7 @@
   assign tolerance_all = cfg_addr == ADDR_TOLERANCE;
   assign tolerance_one = cfg_addr[14:4] == ADDR_TOLERANCE_FIRST[14:4];
   assign tolerance_boundary = !result_valid || result_phase == LAST_PHASE;
-  assign tolerance_apply = tolerance_pending && tolerance_boundary;
+  assign tolerance_apply = cfg_write && (tolerance_all || tolerance_one);
 
   always_ff @(posedge clk or negedge rst_core_n) begin
     if (!rst_core_n) begin
