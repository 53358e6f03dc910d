diff -ru a/rtl/fti_snapshot_core.sv b/rtl/fti_snapshot_core.sv
--- a/rtl/fti_snapshot_core.sv
+++ b/rtl/fti_snapshot_core.sv
@@ -117,7 +117,7 @@
       if (clipped_done) begin
         saturated_count <= saturated_count + COUNT_BITS'(1);
       end
-      saturated_flag <= (capture ? 1'b0 : saturated_flag) | clipped_done;
+      saturated_flag <= saturated_flag | clipped_done;
     end
   end
 
