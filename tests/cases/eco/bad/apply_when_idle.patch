--- rtl/ple_continuity_scorer.sv
+++ rtl/ple_continuity_scorer.sv
@@ -169,7 +169,7 @@
   // tester takes no result.
   assign tolerance_all = cfg_addr == ADDR_TOLERANCE;
   assign tolerance_one = cfg_addr[14:4] == ADDR_TOLERANCE_FIRST[14:4];
-  assign tolerance_boundary = !result_valid || result_phase == LAST_PHASE;
+  assign tolerance_boundary = !result_valid;
   assign tolerance_apply = tolerance_pending && tolerance_boundary;
 
   always_ff @(posedge clk or negedge rst_core_n) begin
