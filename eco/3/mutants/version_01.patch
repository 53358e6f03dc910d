diff -ru a/rtl/fti_pkg.sv b/rtl/fti_pkg.sv
--- a/rtl/fti_pkg.sv
+++ b/rtl/fti_pkg.sv
@@ -48,6 +48,6 @@
   // ---------------------------------------------------------------------------
   localparam logic [15:0] ID_CODE = 16'h4654;
   localparam logic [3:0]  GRADE   = 4'h1;
-  localparam logic [3:0]  VERSION = 4'h3;
+  localparam logic [3:0]  VERSION = 4'h1;
 
 endpackage
