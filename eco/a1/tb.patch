diff -ruN a/tb/ftrk_tb.sv b/tb/ftrk_tb.sv
--- a/tb/ftrk_tb.sv
+++ b/tb/ftrk_tb.sv
@@ -166,7 +166,7 @@
   // reset, and the second follows it with no gap, so each waits out a low
   // cfg_tready with cfg_tvalid held.
   function automatic void push_probe();
-    config_queue.push_back({1'b1, 8'h07, 24'd0});
+    config_queue.push_back({1'b1, 8'h17, 24'd0});
     config_queue.push_back({1'b0, 8'h10, 24'd16});
     config_queue.push_back({1'b0, 8'h0b, 24'd0});
     config_queue.push_back({1'b0, 8'h25, 24'd0});
@@ -1152,7 +1152,7 @@
     if ($value$plusargs("cases=%s", case_dir)) ;
     if ($value$plusargs("seed=%d", count)) stall_seed = count;
     case (test_name)
-      "directed", "random", "table_full", "reset_core", "reset_fabric": ready_mode = READY_RANDOM;
+      "directed", "random", "table_full", "resets", "all_tiles": ready_mode = READY_RANDOM;
       "lanes": ready_mode = READY_BURSTS;
       "backpressure": ready_mode = READY_LONG;
       default: ready_mode = READY_ALWAYS;
