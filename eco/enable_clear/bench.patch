--- a/tb/illite_gpm_tb.sv
+++ b/tb/illite_gpm_tb.sv
@@ -199,7 +199,8 @@
     JOB_FABRIC_RESET_ACCESSES,
     JOB_ENABLE_IN_FABRIC_RESET,
     JOB_RELEASE_ACCESSES,
-    JOB_UPPER_IN_CORE_RESET
+    JOB_UPPER_IN_CORE_RESET,
+    JOB_ENABLE_IN_CORE_RESET
   } job_kind;
 
   localparam int EDGE_AGENT = 0;
@@ -2116,6 +2117,9 @@
       core_wait(offset);
       core_cycle_point();
       core_reset_with_batch();
+      // the core reset cleared ENABLE, and the batch waits until it is set again
+      register_check(CTRL, 32'h0);
+      set_enable(1);
       wait_results();
     end
     check_status_idle(32'h0);
@@ -2244,6 +2248,21 @@
     ahb_wait_all();
   endtask
 
+  // ENABLE reads 0 once the core reset is seen, and a write while it lasts is kept
+  task automatic enable_in_core_reset();
+    fabric_wait(CORE_RESET_FABRIC_CYCLES + 1);
+    register_check(CTRL, 32'h0);
+    register_write(CTRL, 32'h1);
+  endtask
+
+  task automatic enable_across_core_reset();
+    set_enable(1);
+    start_job(FABRIC_AGENT, JOB_ENABLE_IN_CORE_RESET);
+    core_reset(80);
+    finish_job(FABRIC_AGENT);
+    register_check(CTRL, 32'h1);
+  endtask
+
   task automatic weight_accesses_in_core_reset();
     logic [63:0] held;
     logic [31:0] status;
@@ -2420,6 +2439,7 @@
     core_resets_in_traffic();
     fabric_resets_in_traffic();
     both_resets_in_traffic();
+    enable_across_core_reset();
 
     set_enable(0);
     wait_idle();
@@ -2494,6 +2514,7 @@
         fabric_reset(0);
       end
       JOB_CORE_RESET_ACCESSES: accesses_in_core_reset();
+      JOB_ENABLE_IN_CORE_RESET: enable_in_core_reset();
       JOB_UPPER_IN_CORE_RESET: upper_in_core_reset();
       JOB_BOTH_RESETS_FABRIC_SIDE: fabric_side_of_both_resets();
       default: report_error($sformatf("fabric helper given %s", agent_job[FABRIC_AGENT].name()));
