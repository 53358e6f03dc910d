diff -ru a/rtl/fti_interp_lane.sv b/rtl/fti_interp_lane.sv
--- a/rtl/fti_interp_lane.sv
+++ b/rtl/fti_interp_lane.sv
@@ -337,7 +337,7 @@
 
   always_ff @(posedge stage_clk[4]) begin
     result  <= saturated;
-    clipped <= positive_overflow | rounded_below;
+    clipped <= positive_overflow | below_limit;
   end
 
 endmodule
