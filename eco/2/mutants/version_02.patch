diff -ru a/rtl/fti_pkg.sv b/rtl/fti_pkg.sv
--- a/rtl/fti_pkg.sv
+++ b/rtl/fti_pkg.sv
@@ -47,6 +47,6 @@
   // Identification
   // ---------------------------------------------------------------------------
   localparam logic [15:0] ID_CODE = 16'h4654;
-  localparam logic [7:0]  VERSION = 8'h03;
+  localparam logic [7:0]  VERSION = 8'h02;
 
 endpackage
