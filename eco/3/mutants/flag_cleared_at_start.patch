diff -ru a/rtl/fti_snapshot_core.sv b/rtl/fti_snapshot_core.sv
--- a/rtl/fti_snapshot_core.sv
+++ b/rtl/fti_snapshot_core.sv
@@ -110,7 +110,7 @@
       if (segment_done) begin
         segment_saturated <= 1'b0;
       end else if (segment_start) begin
-        segment_saturated <= group_saturated;
+        segment_saturated <= 1'b0;
       end else begin
         segment_saturated <= segment_clipped;
       end
