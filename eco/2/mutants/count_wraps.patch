diff -ru a/rtl/fti_snapshot_core.sv b/rtl/fti_snapshot_core.sv
--- a/rtl/fti_snapshot_core.sv
+++ b/rtl/fti_snapshot_core.sv
@@ -68,7 +68,7 @@
       if (segment_done) begin
         segment_count <= segment_count + COUNT_BITS'(1);
       end
-      if (invalid_taken & ~error_full) begin
+      if (invalid_taken) begin
         error_count <= error_count + COUNT_BITS'(1);
       end
       error_flags <= (capture ? 3'b000 : error_flags) | flag_set;
