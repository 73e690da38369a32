diff -ruN a/tb/ftrk_tb.sv b/tb/ftrk_tb.sv
--- a/tb/ftrk_tb.sv
+++ b/tb/ftrk_tb.sv
@@ -24,6 +24,11 @@
   localparam int WATCHDOG_CYCLES = 100000;
   localparam int HOLD_LEAD_WORDS = 4000;
   localparam int HOLD_UNIT_CYCLES = 16;
+  localparam int RACE_SETTLE_CYCLES = 16;
+
+  // Configuration crossing: the request leaves two fabric edges after the
+  // packet's last word is taken
+  localparam int REQUEST_FABRIC_EDGES = 2;
 
   // Ports
   logic        clk_core = 1'b0;
@@ -166,7 +171,7 @@
   // reset, and the second follows it with no gap, so each waits out a low
   // cfg_tready with cfg_tvalid held.
   function automatic void push_probe();
-    config_queue.push_back({1'b1, 8'h07, 24'd0});
+    config_queue.push_back({1'b1, 8'h17, 24'd0});
     config_queue.push_back({1'b0, 8'h10, 24'd16});
     config_queue.push_back({1'b0, 8'h0b, 24'd0});
     config_queue.push_back({1'b0, 8'h25, 24'd0});
@@ -653,6 +658,7 @@
   bit  record_reset_before = 1'b1;
   bit  config_last_taken = 1'b0;
   bit  config_word_taken = 1'b0;
+  real last_word_ns = -1.0;
   int  stall_left = 0;
   bit  stall_level = 1'b1;
   bit  first_stall = 1'b1;
@@ -749,6 +755,7 @@
       if (cfg_tready) begin
         config_word_taken = 1'b1;
         config_last_taken = config_queue[0][32];
+        if (config_last_taken) last_word_ns = $realtime / 1ns + fabric_period_ns * 0.5;
         progress++;
         probe_waits_for_low = 1'b0;
       end
@@ -839,6 +846,7 @@
   int  config_index = 0;
   bit  packet_pushed = 1'b0;
   bit  staged_waiting = 1'b0;
+  bit  settings_after_header = 1'b0;
   bit  in_frame = 1'b0;
   int  frame_beat = 0;
   real workload_start_ns = -1.0;
@@ -867,6 +875,10 @@
       if (!settings_seen) settings_epoch = settings_now;
       else if (settings_epoch != settings_now) settings_uniform = 1'b0;
       settings_seen = 1'b1;
+      if (settings_after_header) begin
+        settings_now = settings_staged;
+        settings_after_header = 1'b0;
+      end
       in_frame = 1'b1;
       frame_beat = 0;
       headers_epoch++;
@@ -1016,6 +1028,27 @@
     wait_core(64);
   endtask
 
+  // Race a packet against the next header
+  // The synchronizer takes the request on the first two core edges after it
+  // leaves the fabric, and the take lands on the third. Lag 0 offers the header
+  // so that it is sampled on the second, and the cycle that accepts it ends on
+  // the take's edge. Each step of lag offers it one cycle later.
+  task automatic race_packet(input int lag);
+    real request_ns;
+    pix_tvalid = 1'b0;
+    while (config_queue.size() != 0 || !cfg_tready) @(negedge clk_core);
+    wait_core(RACE_SETTLE_CYCLES);
+    last_word_ns = -1.0;
+    push_packet();
+    while (last_word_ns < 0.0) @(negedge clk_core);
+    request_ns = last_word_ns + REQUEST_FABRIC_EDGES * fabric_period_ns;
+    while ($realtime / 1ns < request_ns + core_period_ns * (0.5 + lag)) @(negedge clk_core);
+    if (lag >= 0) settings_now = settings_staged;
+    else settings_after_header = 1'b1;
+    staged_waiting = 1'b0;
+    $display("[%0.1f ns] packet raced against the next header, lag %0d", $realtime / 1ns, lag);
+  endtask
+
   // Queue a packet so that the next one follows its last word with no gap
   task automatic queue_packet();
     push_packet();
@@ -1152,7 +1185,7 @@
     if ($value$plusargs("cases=%s", case_dir)) ;
     if ($value$plusargs("seed=%d", count)) stall_seed = count;
     case (test_name)
-      "directed", "random", "table_full", "reset_core", "reset_fabric": ready_mode = READY_RANDOM;
+      "directed", "random", "table_full", "resets", "all_tiles": ready_mode = READY_RANDOM;
       "lanes": ready_mode = READY_BURSTS;
       "backpressure": ready_mode = READY_LONG;
       default: ready_mode = READY_ALWAYS;
@@ -1200,6 +1233,13 @@
           record_hold_left = int'(word[11:0]) * HOLD_UNIT_CYCLES;
           $display("[%0.1f ns] track port held low for %0d core cycles", $realtime / 1ns, record_hold_left);
         end
+        4'h8: begin
+          if (stim[stim_index][15:8] != 8'h01) begin
+            fail($sformatf("stimulus word %0d races a packet that no header follows", stim_index));
+            finish_run();
+          end
+          race_packet(int'($signed(word[11:0])));
+        end
         default: begin
           fail($sformatf("unknown stimulus word %04h at line %0d", word, stim_index));
           finish_run();
