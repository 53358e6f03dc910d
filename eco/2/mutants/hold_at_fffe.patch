diff -ru a/rtl/fti_snapshot_core.sv b/rtl/fti_snapshot_core.sv
--- a/rtl/fti_snapshot_core.sv
+++ b/rtl/fti_snapshot_core.sv
@@ -56,7 +56,7 @@
   logic [2:0]            error_flags;
   logic [2:0]            flag_set;
 
-  assign error_full = &error_count;
+  assign error_full = &error_count[COUNT_BITS-1:1];
   assign flag_set   = invalid_taken ? invalid_errors : 3'b000;
 
   always_ff @(posedge clk) begin
