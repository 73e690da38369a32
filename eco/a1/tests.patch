diff -ruN a/tests/gen_cases.py b/tests/gen_cases.py
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -365,7 +365,7 @@
 
     # Odd width, a repeated height and an unknown address
     case.packet([model.config_word("width", 101), model.config_word("height", 99),
-                 (0x07 << 24) | 5, model.config_word("fast_threshold", 0x114),
+                 (0x17 << 24) | 5, model.config_word("fast_threshold", 0x114),
                  model.config_word("height", 64)])
     narrow = textured(rng, 96, 64)
     case.frame(scene(narrow, [(strong1, 20, 12), (strong2, 70, 12), (weak3, 46, 22), (lost, 50, 34),
@@ -493,10 +493,7 @@
     return case
 
 
-def reset_core():
-    case = Case("reset_core", True, "core reset inside a frame just after a full batch, "
-                "then a header in the first ready cycle")
-    case.skip_before_core_reset = True
+def reset_core(case):
     rng = random.Random(707)
     width, height = 96, 64
     background = textured(rng, width, height)
@@ -521,12 +518,9 @@
     for index in range(3, 6):
         case.frame(scene(background, moving(strong + weak, index)), everything)
     case.drain()
-    case.end()
-    return case
 
 
-def reset_fabric():
-    case = Case("reset_fabric", True, "fabric reset inside a frame, tracks kept by the core")
+def reset_fabric(case):
     rng = random.Random(808)
     width, height = 96, 64
     background = textured(rng, width, height)
@@ -545,6 +539,100 @@
     case.stim.extend(value for row in image[10:] for value in row)
     case.frame(scene(background, moving(sprites, 3)), everything)
     case.drain()
+
+
+# Both resets share one run, because the bench takes twelve runs at most
+def resets():
+    case = Case("resets", True, "core reset inside a frame just after a full batch, then a header "
+                "in the first ready cycle, then a fabric reset inside a frame, tracks kept by the core")
+    case.skip_before_core_reset = True
+    reset_core(case)
+    reset_fabric(case)
+    case.end()
+    return case
+
+
+def all_tiles_mode():
+    case = Case("all_tiles", True, "ALL_TILES over a zero mask for corners and misses, cleared again, "
+                "written inside a frame and inside a header, with headers cut short, with HEIGHT over 480, "
+                "and kept by a fabric reset but cleared by a core reset")
+    rng = random.Random(1212)
+    width, height = 96, 64
+    background = textured(rng, width, height)
+    a, b, c, d = (sprite(rng) for _ in range(4))
+    still = [(a, 22, 15), (b, 52, 21), (c, 78, 41)]
+    everything = all_tiles(width, height)
+
+    # Insert four tracks, then evict the one that leaves under a zero mask
+    case.configure(width=width, height=height)
+    case.frame(scene(background, [(a, 20, 14), (b, 50, 20), (c, 76, 40), (d, 30, 48)]), everything)
+    case.configure(all_tiles=1, miss_limit=0)
+    case.frame(scene(background, still), 0)
+
+    # Clear the bit: no corners and no misses over two frames
+    case.configure(all_tiles=0)
+    case.frame(scene(background, still), 0)
+    case.frame(scene(background, still), 0)
+
+    # Set the bit after 32 lines; the open frame keeps its own value
+    image = scene(background, still)
+    case.frame(image[:32], 0, lines=32)
+    case.configure(all_tiles=1)
+    case.stim.extend(value for row in image[32:] for value in row)
+    case.frame(scene(background, still), 0)
+
+    # Clear the bit after two header beats, ahead of tile row 1; that frame still takes every tile
+    case.frames += 1
+    case.note(f"frame {case.frames - 1}, packet inside the header")
+    case.header(0, beats=2)
+    case.configure(all_tiles=0)
+    case.header(0, first=2)
+    case.stim.extend(value for row in scene(background, still) for value in row)
+    case.frame(scene(background, still), 0)
+    case.frame(scene(background, still), 0)
+    case.drain()
+
+    # Cut headers after 20 and 37 beats with the bit set; unseen tracks must survive
+    case.configure(all_tiles=1)
+    case.note("header cut after 20 beats")
+    case.header(0, beats=20)
+    case.idle(3000)
+    case.frame(scene(background, still), 0)
+    case.drain()
+
+    # Charge every track once, so that a charge by the next cut header would evict
+    case.configure(miss_limit=1)
+    case.frame(background, 0)
+    case.drain()
+    case.idle(model.ACCEPT_MARGIN)
+    case.note("header cut after 37 beats")
+    case.header(0, beats=model.HEADER_BEATS - 1)
+    case.frame(scene(background, still), 0)
+    case.drain()
+
+    # Leave rows from y 480 unchanged in a frame of 500 lines
+    case.configure(width=32, height=500)
+    tall = textured(rng, 32, 500)
+    case.frame(scene(tall, [(sprite(rng), 16, 100), (sprite(rng), 16, 472), (sprite(rng), 16, 490)]), 0)
+    case.drain()
+
+    # Keep the bit through a fabric reset, and past the probe packet that the testbench sends after it
+    case.configure(width=width, height=height)
+    case.frame(scene(background, still), 0)
+    case.drain()
+    case.fabric_reset(20)
+    case.frame(scene(background, still), 0)
+    case.frame(scene(background, still), 0)
+    case.drain()
+
+    # Clear it with a core reset, whose lead-in holds the last frame's records
+    case.frame(scene(background, still), 0)
+    case.core_reset(16)
+    case.configure(width=width, height=height)
+    case.frame(scene(background, still), 0)
+    case.configure(all_tiles=1)
+    case.frame(scene(background, still), 0)
+    case.drain()
     case.end()
     return case
 
@@ -634,7 +722,7 @@
 
 
 CASES = [directed, random_frames, lanes, config_changes, table_full, short_frame,
-         reset_core, reset_fabric, overflow, backpressure, idle, workload]
+         resets, overflow, backpressure, idle, workload, all_tiles_mode]
 
 
 # Output
diff -ruN a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -127,3 +127,48 @@
     start = model.POWER_UP_CYCLES
     assert held.stops == [(start, start + 16 * model.HOLD_UNIT)]
     assert held.record_stream() == model.play([0xF000], []).record_stream()
+
+
+def test_detect_mode_register():
+    # Only bit 0 of DETECT_MODE is kept, and 0x17 is still an unknown address
+    writes = model.packet_writes([(0x07 << 24) | 0x5, (0x17 << 24) | 0x1])
+    assert writes == {"all_tiles": 1}
+    assert model.reset_config()["all_tiles"] == 0
+
+
+def test_all_tiles_mask():
+    # A zero mask marks every tile of the mask, but no row from y 480
+    settings = model.Settings(dict(model.reset_config(), all_tiles=1, height=500))
+    frame = model.Frame(0, settings)
+    for _ in range(model.HEADER_BEATS):
+        frame.take(0, 0)
+    assert frame.mask == (1 << model.MASK_BITS) - 1
+    assert model.tile_changed(frame.mask, 639, 479)
+    assert not model.tile_changed(frame.mask, 0, 480)
+
+    # A header cut short keeps the frame without changed tiles
+    cut = model.Frame(1, settings)
+    for _ in range(model.HEADER_BEATS - 1):
+        cut.take(0, 0)
+    assert not cut.header_complete
+
+    # The bit is off by default
+    plain = model.Frame(2, model.Settings(model.reset_config()))
+    for _ in range(model.HEADER_BEATS):
+        plain.take(0, 0)
+    assert plain.mask == 0
+
+
+def test_all_tiles_sweep():
+    # An unmatched track is charged under a zero mask only with ALL_TILES set
+    table = [None] * model.TRACKS
+    table[0] = model.Track(300, 200, 0)
+    table[0].seen = False
+    frame = Frame(mask=0, miss_limit=3, tag=0)
+    assert model.frame_end_sweep(table, frame) == [] and table[0].misses == 0
+
+    settings = model.Settings(dict(model.reset_config(), all_tiles=1))
+    full = model.Frame(1, settings)
+    for _ in range(model.HEADER_BEATS):
+        full.take(0, 0)
+    assert model.frame_end_sweep(table, full) == [] and table[0].misses == 1
