--- a/rtl/gpm_ahb_slave.sv
+++ b/rtl/gpm_ahb_slave.sv
@@ -88,6 +88,8 @@
   logic        live_match;
 
   logic        mismatch;
+  logic        core_reset_previous;
+  logic        core_reset_rise;
   logic [31:0] weight_rdata;
   logic [7:0]  revision;
 
@@ -204,8 +206,24 @@
   assign ahb_hresp     = resp_q;
 
   // registers
+  // The rising edge of CORE_RESET clears ENABLE, so that a core reset disarms the unit until software
+  // writes ENABLE again. A write in that same cycle is lost, and one while the reset is held is kept.
+  // The previous value is set in the fabric reset, so that a core reset that is already under way
+  // when the fabric reset ends clears nothing.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
+      core_reset_previous <= 1'b1;
+    end else begin
+      core_reset_previous <= core_reset;
+    end
+  end
+
+  assign core_reset_rise = core_reset & ~core_reset_previous;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      enable <= 1'b0;
+    end else if (core_reset_rise) begin
       enable <= 1'b0;
     end else if (complete & captured_write & is_ctrl) begin
       enable <= ahb_hwdata[0];
