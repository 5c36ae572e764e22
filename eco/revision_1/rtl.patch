--- a/rtl/illite_gpm.sv
+++ b/rtl/illite_gpm.sv
@@ -9,7 +9,7 @@
 `ifdef GPM_REVISION
   parameter int REVISION = `GPM_REVISION
 `else
-  parameter int REVISION = 0
+  parameter int REVISION = 1
 `endif
 ) (
   input  logic         core_clk,
