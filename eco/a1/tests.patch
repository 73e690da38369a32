diff -ruN a/tests/gen_cases.py b/tests/gen_cases.py
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -134,6 +134,12 @@
     def configure(self, **registers):
         self.packet([model.config_word(name, value) for name, value in registers.items()])
 
+    def race(self, lag, **registers):
+        words = [model.config_word(name, value) for name, value in registers.items()]
+        words[-1] |= 1 << 32
+        self.config_words.extend(words)
+        self.stim.append(0x8000 | (lag & 0xFFF))
+
     def header(self, mask, beats=model.HEADER_BEATS, first=0):
         for index in range(first, beats):
             self.stim.append(((index == 0) << 8) | ((mask >> (8 * index)) & 0xFF))
@@ -365,7 +371,7 @@
 
     # Odd width, a repeated height and an unknown address
     case.packet([model.config_word("width", 101), model.config_word("height", 99),
-                 (0x07 << 24) | 5, model.config_word("fast_threshold", 0x114),
+                 (0x17 << 24) | 5, model.config_word("fast_threshold", 0x114),
                  model.config_word("height", 64)])
     narrow = textured(rng, 96, 64)
     case.frame(scene(narrow, [(strong1, 20, 12), (strong2, 70, 12), (weak3, 46, 22), (lost, 50, 34),
@@ -493,10 +499,7 @@
     return case
 
 
-def reset_core():
-    case = Case("reset_core", True, "core reset inside a frame just after a full batch, "
-                "then a header in the first ready cycle")
-    case.skip_before_core_reset = True
+def reset_core(case):
     rng = random.Random(707)
     width, height = 96, 64
     background = textured(rng, width, height)
@@ -521,12 +524,9 @@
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
@@ -545,6 +545,121 @@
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
+                "kept by a fabric reset but cleared by a core reset, and taken one edge after, on and "
+                "one edge before the edge that ends a header's accepting cycle")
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
+
+    # Race packets against a header, with HEIGHT beside the bit
+    # A take one edge after the accepting cycle leaves the frame as it was
+    case.race(-1, all_tiles=0, height=32)
+    case.frame(scene(background, still), 0)
+    case.frame(scene(background, still), 0, lines=32)
+    case.drain()
+
+    # A take on the edge that ends the accepting cycle reaches the frame, both ways
+    case.race(0, all_tiles=1, height=height)
+    case.frame(scene(background, still), 0)
+    case.drain()
+    case.race(0, all_tiles=0, height=32)
+    case.frame(scene(background, still), 0, lines=32)
+    case.drain()
+
+    # A take one edge before it reaches the frame too
+    case.race(1, all_tiles=1, height=height)
+    case.frame(scene(background, still), 0)
+    case.drain()
     case.end()
     return case
 
@@ -634,7 +749,7 @@
 
 
 CASES = [directed, random_frames, lanes, config_changes, table_full, short_frame,
-         reset_core, reset_fabric, overflow, backpressure, idle, workload]
+         resets, overflow, backpressure, idle, workload, all_tiles_mode]
 
 
 # Output
@@ -706,7 +821,7 @@
             purpose += ", and records before the first FRAME record with reset flags 01 are skipped"
         index_lines += [f"# {purpose}", f"{case.name} {kind}"]
         print(f"gen_cases: {case.name:13s} {kind:10s} beats {beats:6d} packets "
-              f"{sum(word >> 12 == 2 for word in words):2d} records {len(stream):4d} ({summary(stream)}) "
+              f"{sum(word >> 12 in (2, 8) for word in words):2d} records {len(stream):4d} ({summary(stream)}) "
               f"drops {played.total_drops} refused {played.total_refused} queue peak {played.max_queue}")
 
     (CASE_DIR / "index.txt").write_text("\n".join(index_lines) + "\n")
diff -ruN a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -127,3 +127,99 @@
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
+
+
+
+def race_frames(lag, before):
+    # A dot on a flat frame is a corner wherever a tile counts as changed
+    width, height = 48, 32
+    pixels = image(width, height, 60)
+    pixels[16][24] = 200
+    body = [value for row in pixels for value in row]
+    header = [0x100] + [0] * (model.HEADER_BEATS - 1)
+    config = [model.config_word("width", width), model.config_word("height", height),
+              model.config_word("all_tiles", before, last=True),
+              model.config_word("fast_threshold", 30), model.config_word("all_tiles", 1 - before, last=True)]
+    stim = [0x2000, 0x8000 | (lag & 0xFFF)] + header + body + header + body + [0x3000, 0xF000]
+    played = model.play(stim, config)
+    return [(frame.settings.threshold, frame.settings.all_tiles, frame.corners) for frame in played.accepted]
+
+
+def test_take_on_accept_edge():
+    # A take on the edge after the accepting cycle, or earlier, reaches the frame with every setting
+    for lag in (0, 1):
+        assert race_frames(lag, 0) == [(30, 1, 1), (30, 1, 1)]
+        assert race_frames(lag, 1) == [(30, 0, 0), (30, 0, 0)]
+
+    # One edge later only the next frame has the packet
+    assert race_frames(-1, 0) == [(20, 0, 0), (30, 1, 1)]
+    assert race_frames(-1, 1) == [(20, 1, 1), (30, 0, 0)]
+
+    # A raced packet must be followed by a header
+    try:
+        model.play([0x8000, 0x1010, 0xF000], [model.config_word("all_tiles", 1, last=True)])
+    except ValueError:
+        pass
+    else:
+        raise AssertionError("a raced packet with no header after it was accepted")
+
+
+def test_fabric_reset_on_take():
+    # ALL_TILES is 1 and a packet writes 1 again as a fabric reset lands on its take
+    # The reset may drop the packet or let it through, and every frame keeps the bit
+    width, height = 48, 32
+    pixels = image(width, height, 60)
+    pixels[16][24] = 200
+    frame = [0x100] + [0] * (model.HEADER_BEATS - 1) + [value for row in pixels for value in row]
+    first = [model.config_word("width", width), model.config_word("height", height),
+             model.config_word("all_tiles", 1, last=True)]
+    again = [model.config_word("all_tiles", 1, last=True)]
+    for config, packets in ((first + again, [0x2000, 0x2000]), (first, [0x2000])):
+        stim = packets[:1] + frame + packets[1:] + [0x5004] + frame + [0x3000, 0xF000]
+        played = model.play(stim, config)
+        assert [(taken.settings.all_tiles, taken.corners) for taken in played.accepted] == [(1, 1), (1, 1)]
