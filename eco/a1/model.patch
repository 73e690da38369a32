diff -ruN a/model/ftrk_model.py b/model/ftrk_model.py
--- a/model/ftrk_model.py
+++ b/model/ftrk_model.py
@@ -44,6 +44,7 @@
     0x04: ("match_margin", 0xFF, 8),
     0x05: ("window_radius", 0x3F, 16),
     0x06: ("miss_limit", 0xF, 3),
+    0x07: ("all_tiles", 0x1, 0),
 }
 ADDRESSES = {name: address for address, (name, _, _) in REGISTERS.items()}
 
@@ -117,6 +118,7 @@
         self.match_margin = config["match_margin"]
         self.window_radius = config["window_radius"]
         self.miss_limit = config["miss_limit"]
+        self.all_tiles = config["all_tiles"]
 
 
 def tile_changed(mask, x, y):
@@ -437,6 +439,8 @@
             self.header_beats += 1
             if self.header_beats == HEADER_BEATS:
                 self.mask &= (1 << MASK_BITS) - 1
+                if self.settings.all_tiles:
+                    self.mask = (1 << MASK_BITS) - 1
             return
         self.line.append(data & 0xFF)
         self.beat_times.append(time)
