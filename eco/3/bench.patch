diff -ru a/tb/fti_tb_pkg.sv b/tb/fti_tb_pkg.sv
--- a/tb/fti_tb_pkg.sv
+++ b/tb/fti_tb_pkg.sv
@@ -26,7 +26,7 @@
   localparam logic [7:0] ADDR_COEF_DATA = 8'h08;
   localparam logic [7:0] ADDR_COEF_CMD  = 8'h10;
 
-  localparam logic [31:0] ID_VALUE = {16'h4654, 8'h03, 8'(TAPS)};
+  localparam logic [31:0] ID_VALUE = {16'h4654, 8'h13, 8'(TAPS)};
 
   // ---------------------------------------------------------------------------
   // Ring frame
