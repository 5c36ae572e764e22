--- a/tb/illite_gpm_tb.sv
+++ b/tb/illite_gpm_tb.sv
@@ -24,7 +24,7 @@
 `ifdef GPM_REVISION
   localparam logic [7:0] REVISION = 8'(`GPM_REVISION);
 `else
-  localparam logic [7:0] REVISION = 8'd0;
+  localparam logic [7:0] REVISION = 8'd1;
 `endif
   localparam logic [7:0] SRAM_COUNT = 8'd16;
 
