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
@@ -472,6 +476,7 @@
         self.loaded = []
         self.backend_free = self.now
         self.pending_refused = 0
+        self.late_writes = None
 
     def emit(self, time, record):
         self.records.append((time, self.sequence, record))
@@ -483,6 +488,9 @@
         self.now += 1
         if tuser:
             self.header(time, data)
+            if self.late_writes is not None:
+                self.config.update(self.late_writes)
+                self.late_writes = None
             return
         if self.current is None:
             return
@@ -628,6 +636,17 @@
         self.now += int(len(words) * FABRIC_TO_CORE)
         self.config.update(packet_writes(words))
 
+    # Race a packet against the next header. Lag 0 puts the take on the edge
+    # that ends the header's accepting cycle, and each step of lag moves the
+    # header one cycle later. Every setting, ALL_TILES included, reaches that
+    # frame when lag is 0 or more, and only the next frame when lag is negative.
+    def race_packet(self, words, lag):
+        self.now += int(len(words) * FABRIC_TO_CORE) + CONFIG_SYNC_CYCLES + max(lag, 0)
+        if lag >= 0:
+            self.config.update(packet_writes(words))
+        else:
+            self.late_writes = packet_writes(words)
+
     def drain(self):
         if self.current is not None:
             raise ValueError(f"drain at cycle {self.now} while a frame is open")
@@ -711,6 +730,10 @@
             model.queue_packet(packets.popleft())
         elif opcode == 0x7:
             model.hold_records(argument * HOLD_UNIT)
+        elif opcode == 0x8:
+            if index + 1 >= len(stimulus) or stimulus[index + 1] >> 8 != 0x01:
+                raise ValueError(f"stimulus word {index} races a packet that no header follows")
+            model.race_packet(packets.popleft(), argument - 0x1000 if argument & 0x800 else argument)
         elif opcode == 0xF:
             break
         else:
