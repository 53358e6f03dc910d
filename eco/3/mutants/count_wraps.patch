diff -ru a/rtl/fti_snapshot_core.sv b/rtl/fti_snapshot_core.sv
--- a/rtl/fti_snapshot_core.sv
+++ b/rtl/fti_snapshot_core.sv
@@ -66,7 +66,7 @@
   // The error count holds at all ones. Its full flag is set from the count's
   // registers as the count reaches 0xFFFF, so the hold adds one gate after
   // the late invalid_taken and none after the carry chain.
-  assign error_increment = invalid_taken & ~error_full;
+  assign error_increment = invalid_taken;
   assign flag_set        = invalid_taken ? invalid_errors : 3'b000;
 
   always_ff @(posedge clk) begin
