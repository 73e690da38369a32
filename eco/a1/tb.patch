diff -ruN a/tb/ftrk_take_reset_tb.sv b/tb/ftrk_take_reset_tb.sv
--- a/tb/ftrk_take_reset_tb.sv
+++ b/tb/ftrk_take_reset_tb.sv
@@ -0,0 +1,186 @@
+// DETECT_MODE take under a fabric reset
+
+// The two registers that hold a DETECT_MODE write on the fabric side. The
+// bench forces each to clear ahead of the others in turn, as a fabric reset
+// that reaches one spare flip-flop before the take edge and the rest after it.
+`ifndef CLEARED_FIRST
+`define CLEARED_FIRST dut.u_config.written.all_tiles_set
+`endif
+`ifndef CLEARED_SECOND
+`define CLEARED_SECOND dut.u_config.written.all_tiles_clear
+`endif
+
+module ftrk_take_reset_tb;
+
+  localparam real CORE_PERIOD_NS = 7.5;
+  localparam real FABRIC_PERIOD_NS = 10.0;
+  localparam int TAKE_TIMEOUT_CYCLES = 200;
+
+  logic        clk_core = 1'b0;
+  logic        clk_fabric = 1'b0;
+  logic        rst_core_n = 1'b0;
+  logic        rst_fabric_n = 1'b0;
+  logic [7:0]  pix_tdata = '0;
+  logic        pix_tuser = 1'b0;
+  logic        pix_tlast = 1'b0;
+  logic        pix_tvalid = 1'b0;
+  logic        pix_tready;
+  logic [31:0] cfg_tdata = '0;
+  logic        cfg_tlast = 1'b0;
+  logic        cfg_tvalid = 1'b0;
+  logic        cfg_tready;
+  logic [63:0] trk_tdata;
+  logic        trk_tlast;
+  logic        trk_tvalid;
+  logic [7:0]  scan_out;
+
+  ftrk dut (
+    .clk_core     (clk_core),
+    .rst_core_n   (rst_core_n),
+    .pix_tdata    (pix_tdata),
+    .pix_tuser    (pix_tuser),
+    .pix_tlast    (pix_tlast),
+    .pix_tvalid   (pix_tvalid),
+    .pix_tready   (pix_tready),
+    .clk_fabric   (clk_fabric),
+    .rst_fabric_n (rst_fabric_n),
+    .cfg_tdata    (cfg_tdata),
+    .cfg_tlast    (cfg_tlast),
+    .cfg_tvalid   (cfg_tvalid),
+    .cfg_tready   (cfg_tready),
+    .trk_tdata    (trk_tdata),
+    .trk_tlast    (trk_tlast),
+    .trk_tvalid   (trk_tvalid),
+    .trk_tready   (1'b1),
+    .scan_en      (1'b0),
+    .test_mode    (1'b0),
+    .scan_in      (8'd0),
+    .scan_out     (scan_out)
+  );
+
+  initial forever #(CORE_PERIOD_NS * 0.5ns) clk_core = ~clk_core;
+
+  initial begin
+    #(2.1ns);
+    forever #(FABRIC_PERIOD_NS * 0.5ns) clk_fabric = ~clk_fabric;
+  end
+
+  int errors = 0;
+
+  function automatic void check_all_tiles(input string step);
+    if (dut.u_config.pending_front.all_tiles !== 1'b1) begin
+      $display("[%0.1f ns] FAIL %s: ALL_TILES is %b, expected 1", $realtime / 1ns, step,
+               dut.u_config.pending_front.all_tiles);
+      errors++;
+    end else begin
+      $display("[%0.1f ns] %s: ALL_TILES is 1", $realtime / 1ns, step);
+    end
+  endfunction
+
+  // Send a one-word packet that writes DETECT_MODE
+  task automatic write_detect_mode(input logic value);
+    @(negedge clk_fabric);
+    cfg_tdata = {8'h07, 23'd0, value};
+    cfg_tlast = 1'b1;
+    cfg_tvalid = 1'b1;
+    while (!cfg_tready) @(negedge clk_fabric);
+    @(negedge clk_fabric);
+    cfg_tvalid = 1'b0;
+    cfg_tlast = 1'b0;
+  endtask
+
+  // Stop on the falling core edge ahead of the take edge
+  task automatic wait_take();
+    int cycles;
+    cycles = 0;
+    @(negedge clk_core);
+    while (!dut.u_config.take) begin
+      @(negedge clk_core);
+      cycles++;
+      if (cycles == TAKE_TIMEOUT_CYCLES) begin
+        $display("[%0.1f ns] FAIL no take within %0d core cycles", $realtime / 1ns, cycles);
+        $display("TAKE RESET FAIL");
+        $finish;
+      end
+    end
+  endtask
+
+  // Release the fabric reset and wait for the port
+  task automatic release_fabric_reset();
+    repeat (4) @(negedge clk_fabric);
+    rst_fabric_n = 1'b1;
+    while (!cfg_tready) @(negedge clk_fabric);
+  endtask
+
+  // Apply ALL_TILES as 1
+  // The packet reaches the pending configuration one edge after the take.
+  task automatic apply_all_tiles();
+    write_detect_mode(1'b1);
+    wait_take();
+    repeat (2) @(negedge clk_core);
+    check_all_tiles("applied");
+  endtask
+
+  // Write 1 again and reset the fabric on the take edge
+  // The chosen register is forced low half a core cycle ahead of the edge,
+  // and rst_fabric_n falls just after it.
+  task automatic reset_on_take(input string name);
+    write_detect_mode(1'b1);
+    wait_take();
+    if (name == "first") force `CLEARED_FIRST = 1'b0;
+    else force `CLEARED_SECOND = 1'b0;
+    $display("[%0.1f ns] take edge next, %s register forced low", $realtime / 1ns, name);
+    @(posedge clk_core);
+    #(0.1ns);
+    rst_fabric_n = 1'b0;
+    #(0.1ns);
+    if (name == "first") release `CLEARED_FIRST;
+    else release `CLEARED_SECOND;
+    release_fabric_reset();
+    repeat (16) @(negedge clk_core);
+    check_all_tiles({name, " register cleared ahead of the take"});
+  endtask
+
+  initial begin
+    // Leave both resets
+    repeat (8) @(negedge clk_fabric);
+    rst_core_n = 1'b1;
+    release_fabric_reset();
+
+    // Race a write of 1 against a fabric reset, each register cleared first in turn
+    apply_all_tiles();
+    reset_on_take("first");
+    apply_all_tiles();
+    reset_on_take("second");
+
+    if (errors == 0) $display("TAKE RESET PASS");
+    else $display("TAKE RESET FAIL (%0d errors)", errors);
+    $finish;
+  end
+
+  initial begin
+    #(200us);
+    $display("FAIL watchdog");
+    $display("TAKE RESET FAIL");
+    $finish;
+  end
+
+endmodule
+
+// Clock gate cell of the kit, as a latch and an AND
+module sg13g2_slgcp_1 (
+  output logic GCLK,
+  input  logic GATE,
+  input  logic CLK,
+  input  logic SCE
+);
+
+  logic enable;
+
+  always_latch begin
+    if (!CLK) enable = GATE | SCE;
+  end
+
+  assign GCLK = CLK & enable;
+
+endmodule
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
@@ -1016,6 +1028,28 @@
     wait_core(64);
   endtask
 
+  // Race a packet against the next header
+  // The synchronizer takes the request on the first two core edges after it
+  // leaves the fabric, the take lands on the third, and the packet reaches the
+  // pending configuration on the fourth. Lag 0 offers the header so that it is
+  // sampled on the third, and the cycle that accepts it ends on the fourth
+  // edge. Each step of lag offers it one cycle later.
+  task automatic race_packet(input int lag);
+    real request_ns;
+    pix_tvalid = 1'b0;
+    while (config_queue.size() != 0 || !cfg_tready) @(negedge clk_core);
+    wait_core(RACE_SETTLE_CYCLES);
+    last_word_ns = -1.0;
+    push_packet();
+    while (last_word_ns < 0.0) @(negedge clk_core);
+    request_ns = last_word_ns + REQUEST_FABRIC_EDGES * fabric_period_ns;
+    while ($realtime / 1ns < request_ns + core_period_ns * (1.5 + lag)) @(negedge clk_core);
+    if (lag >= 0) settings_now = settings_staged;
+    else settings_after_header = 1'b1;
+    staged_waiting = 1'b0;
+    $display("[%0.1f ns] packet raced against the next header, lag %0d", $realtime / 1ns, lag);
+  endtask
+
   // Queue a packet so that the next one follows its last word with no gap
   task automatic queue_packet();
     push_packet();
@@ -1152,7 +1186,7 @@
     if ($value$plusargs("cases=%s", case_dir)) ;
     if ($value$plusargs("seed=%d", count)) stall_seed = count;
     case (test_name)
-      "directed", "random", "table_full", "reset_core", "reset_fabric": ready_mode = READY_RANDOM;
+      "directed", "random", "table_full", "resets", "all_tiles": ready_mode = READY_RANDOM;
       "lanes": ready_mode = READY_BURSTS;
       "backpressure": ready_mode = READY_LONG;
       default: ready_mode = READY_ALWAYS;
@@ -1200,6 +1234,13 @@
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
