diff -ru a/rtl/fti_pkg.sv b/rtl/fti_pkg.sv
--- a/rtl/fti_pkg.sv
+++ b/rtl/fti_pkg.sv
@@ -47,6 +47,6 @@
   // Identification
   // ---------------------------------------------------------------------------
   localparam logic [15:0] ID_CODE = 16'h4654;
-  localparam logic [7:0]  VERSION = 8'h02;
+  localparam logic [7:0]  VERSION = 8'h03;
 
 endpackage
diff -ru a/rtl/fti_snapshot_core.sv b/rtl/fti_snapshot_core.sv
--- a/rtl/fti_snapshot_core.sv
+++ b/rtl/fti_snapshot_core.sv
@@ -52,10 +52,12 @@
   // ---------------------------------------------------------------------------
   logic [COUNT_BITS-1:0] segment_count;
   logic [COUNT_BITS-1:0] error_count;
+  logic                  error_full;
   logic [2:0]            error_flags;
   logic [2:0]            flag_set;
 
-  assign flag_set = invalid_taken ? invalid_errors : 3'b000;
+  assign error_full = &error_count;
+  assign flag_set   = invalid_taken ? invalid_errors : 3'b000;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -66,7 +68,7 @@
       if (segment_done) begin
         segment_count <= segment_count + COUNT_BITS'(1);
       end
-      if (invalid_taken) begin
+      if (invalid_taken & ~error_full) begin
         error_count <= error_count + COUNT_BITS'(1);
       end
       error_flags <= (capture ? 3'b000 : error_flags) | flag_set;
