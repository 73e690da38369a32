diff -ruN a/rtl/ftrk.sv b/rtl/ftrk.sv
--- a/rtl/ftrk.sv
+++ b/rtl/ftrk.sv
@@ -74,6 +74,7 @@
 
   // Configuration
   front_cfg_t            pending_front;
+  logic                  all_tiles_next;
   logic                  frame_accept;
   logic [TAG_W-1:0]      frame_accept_tag;
   back_cfg_t             back_cfg_slot0;
@@ -97,6 +98,7 @@
     .pix_tready            (pix_tready),
     .table_clear_busy      (table_clear_busy),
     .pending_front         (pending_front),
+    .all_tiles_next        (all_tiles_next),
     .frame_accept          (frame_accept),
     .frame_accept_tag      (frame_accept_tag),
     .frame_done            (frame_done),
@@ -154,6 +156,7 @@
     .cfg_tvalid       (cfg_tvalid),
     .cfg_tready       (cfg_tready),
     .pending_front    (pending_front),
+    .all_tiles_next   (all_tiles_next),
     .frame_accept     (frame_accept),
     .frame_accept_tag (frame_accept_tag),
     .back_cfg_slot0   (back_cfg_slot0),
diff -ruN a/rtl/ftrk_config.sv b/rtl/ftrk_config.sv
--- a/rtl/ftrk_config.sv
+++ b/rtl/ftrk_config.sv
@@ -17,6 +17,7 @@
 
   // Core side
   output front_cfg_t  pending_front,
+  output logic        all_tiles_next,
   input  logic        frame_accept,
   input  logic [1:0]  frame_accept_tag,
   output back_cfg_t   back_cfg_slot0,
@@ -93,7 +94,9 @@
   // Staged values have no reset. The core applies a value only when its
   // written bit is set, and it reads that bit through one flip-flop per field
   // (below), so a fabric reset that lands on a transfer can drop fields of
-  // the packet but never corrupt one.
+  // the packet but never corrupt one. DETECT_MODE has no staged value: its
+  // bit is written as a set bit or a clear bit, so that its spare flip-flops,
+  // which all have a reset, can also only drop the write.
   cfg_all_t     staged;
   cfg_written_t written;
   logic         packet_ready;
@@ -131,6 +134,10 @@
         CFG_MATCH_MARGIN: written.match_margin <= 1'b1;
         CFG_WINDOW_RADIUS: written.window_radius <= 1'b1;
         CFG_MISS_LIMIT: written.miss_limit <= 1'b1;
+        CFG_DETECT_MODE: begin
+          written.all_tiles_set <= word_data[0];
+          written.all_tiles_clear <= !word_data[0];
+        end
         default: ;
       endcase
     end
@@ -244,6 +251,7 @@
       pending_front.width <= RESET_WIDTH;
       pending_front.height <= RESET_HEIGHT;
       pending_front.fast_threshold <= RESET_FAST_THRESHOLD;
+      pending_front.all_tiles <= RESET_ALL_TILES;
     end else begin
       if (applied.width) begin
         pending_front.width <= staged.width;
@@ -254,6 +262,11 @@
       if (applied.fast_threshold) begin
         pending_front.fast_threshold <= staged.fast_threshold;
       end
+      if (applied.all_tiles_set) begin
+        pending_front.all_tiles <= 1'b1;
+      end else if (applied.all_tiles_clear) begin
+        pending_front.all_tiles <= 1'b0;
+      end
     end
   end
 
@@ -279,6 +292,20 @@
     end
   end
 
+  // Give the pixel input the bit that the next edge leaves pending
+  // Like the pending registers, it reads only the core's copy of the written
+  // bits, so a fabric reset on the edge that accepts a header cannot reach
+  // the header's mask byte or its all-tiles bit.
+  always_comb begin
+    if (applied.all_tiles_set) begin
+      all_tiles_next = 1'b1;
+    end else if (applied.all_tiles_clear) begin
+      all_tiles_next = 1'b0;
+    end else begin
+      all_tiles_next = pending_front.all_tiles;
+    end
+  end
+
   // Save the settings of an accepted frame by tag
   always_ff @(posedge clk_core or negedge core_rst_n) begin
     if (!core_rst_n) begin
diff -ruN a/rtl/ftrk_front.sv b/rtl/ftrk_front.sv
--- a/rtl/ftrk_front.sv
+++ b/rtl/ftrk_front.sv
@@ -17,6 +17,7 @@
 
   // Frame acceptance
   input  front_cfg_t           pending_front,
+  input  logic                 all_tiles_next,
   output logic                 frame_accept,
   output logic [1:0]           frame_accept_tag,
   input  logic                 frame_done,
@@ -76,6 +77,7 @@
     .pix_tready        (pix_tready),
     .table_clear_busy  (table_clear_busy),
     .pending_front     (pending_front),
+    .all_tiles_next    (all_tiles_next),
     .frame_accept      (frame_accept),
     .frame_accept_tag  (frame_accept_tag),
     .frame_done        (frame_done),
diff -ruN a/rtl/ftrk_pixel_in.sv b/rtl/ftrk_pixel_in.sv
--- a/rtl/ftrk_pixel_in.sv
+++ b/rtl/ftrk_pixel_in.sv
@@ -16,6 +16,7 @@
 
   // Frame acceptance
   input  front_cfg_t  pending_front,
+  input  logic        all_tiles_next,
   output logic        frame_accept,
   output logic [1:0]  frame_accept_tag,
   input  logic        frame_done,
@@ -78,6 +79,7 @@
   logic [3:0]    refused_count;
   logic [3:0]    refused_base;
   front_cfg_t    header_cfg;
+  logic          header_all_tiles;
 
   close_record_t close_queue [2];
   close_record_t close_new;
@@ -99,6 +101,7 @@
   logic          head_valid;
   logic          flush_now;
   logic          pop;
+  logic          all_tiles_now;
 
   // Capture the stream at the pins
   always_ff @(posedge clk or negedge rst_n) begin
@@ -227,6 +230,21 @@
     end
   end
 
+  // Keep the frame's all-tiles bit from the accepting beat
+  // The bit must already reach the header's first mask byte, so it is sampled
+  // with accept, one edge before header_cfg. It is the pending bit's next
+  // value, so that a packet applied on that edge reaches the frame as for
+  // header_cfg and the back end's slots.
+  assign all_tiles_now = accept ? all_tiles_next : header_all_tiles;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      header_all_tiles <= 1'b0;
+    end else begin
+      header_all_tiles <= all_tiles_now;
+    end
+  end
+
   // Flush the pipeline of the oldest closed frame, then request its frame end.
   // A second record can only be a header cut short while the first is flushing.
   assign head_valid = close_count != 2'd0;
@@ -278,7 +296,7 @@
 
   always_ff @(posedge clk) begin
     header_index <= accept ? 6'd0 : header_count;
-    header_data <= in_data;
+    header_data <= in_data | {8{all_tiles_now}};
     header_slot <= accept ? tag_count[0] : open_tag[0];
     end_tag <= close_queue[0].tag;
     end_mask_complete <= close_queue[0].mask_complete;
diff -ruN a/rtl/ftrk_pkg.sv b/rtl/ftrk_pkg.sv
--- a/rtl/ftrk_pkg.sv
+++ b/rtl/ftrk_pkg.sv
@@ -45,6 +45,7 @@
   parameter logic [7:0] CFG_MATCH_MARGIN = 8'h04;
   parameter logic [7:0] CFG_WINDOW_RADIUS = 8'h05;
   parameter logic [7:0] CFG_MISS_LIMIT = 8'h06;
+  parameter logic [7:0] CFG_DETECT_MODE = 8'h07;
 
   // Configuration reset values
   parameter logic [9:0] RESET_WIDTH = 10'd640;
@@ -54,9 +55,12 @@
   parameter logic [7:0] RESET_MATCH_MARGIN = 8'd8;
   parameter logic [5:0] RESET_WINDOW_RADIUS = 6'd16;
   parameter logic [3:0] RESET_MISS_LIMIT = 4'd3;
+  parameter logic RESET_ALL_TILES = 1'b0;
 
   // Front-end settings, taken at an accepted header
+  // Fields added later go first, so that the others keep their bit indices.
   typedef struct packed {
+    logic all_tiles;
     logic [9:0] width;
     logic [8:0] height;
     logic [7:0] fast_threshold;
@@ -72,6 +76,8 @@
 
   // Written-field mask of a configuration packet
   typedef struct packed {
+    logic all_tiles_set;
+    logic all_tiles_clear;
     logic width;
     logic height;
     logic fast_threshold;
