--- rtl/ple_continuity_scorer.sv
+++ rtl/ple_continuity_scorer.sv
@@ -177,8 +177,6 @@
       tolerance_pending <= 1'b0;
     end else if (cfg_write && (tolerance_all || tolerance_one)) begin
       tolerance_pending <= 1'b1;
-    end else if (tolerance_boundary) begin
-      tolerance_pending <= 1'b0;
     end
   end
 
