--- a/model/test_model.py
+++ b/model/test_model.py
@@ -9,9 +9,10 @@
 
 import gen_cases  # noqa: E402
 from vfe_model import (CHANNELS, MAX_POINTS, Point, TileConfig, WeightMemory,  # noqa: E402
-                       bank_of, channel_output, drain_beat_edges, home_slot, index_clamped,
-                       key_indexes, linear_layer, make_key, point_clamped, point_features,
-                       quantize, run_tile, split_stream, timed_order, truncating_mean, voxel_key)
+                       bank_of, channel_output, clamped_after_tiles, drain_beat_edges, home_slot,
+                       index_clamped, key_indexes, linear_layer, make_key, point_clamped,
+                       point_features, quantize, run_tile, split_stream, status_clamped,
+                       timed_order, truncating_mean, voxel_key)
 
 
 # Weight memory built straight from the layout in the specification
@@ -95,6 +96,37 @@
     assert result.aborted and result.clamped_points == 0
 
 
+def test_status_clamped_at_one_edge():
+    assert status_clamped(False, load=3)
+    assert not status_clamped(False, load=0)
+    assert status_clamped(True, load=0)
+    assert status_clamped(True)
+    assert not status_clamped(True, clear=True)
+
+    # The set wins over a clear at the same edge, and a load of 0 sets nothing
+    assert status_clamped(False, load=1, clear=True)
+    assert status_clamped(True, load=MAX_POINTS, clear=True)
+    assert not status_clamped(True, load=0, clear=True)
+    assert not status_clamped(True, load=5, reset=True)
+
+
+def test_status_clamped_over_tiles():
+    memory = weight_memory(0, {})
+    config = TileConfig(origin=(-16, 0, 100), recip=(4096, 4096, 4096))
+    inside = Point(0, 0, 100, 0)
+    outside = Point(-17, 5, 200, 0)
+    plain = run_tile(config, memory, [inside, inside])
+    clamped = run_tile(config, memory, [outside, inside])
+    aborted = run_tile(config, memory, [outside] * (MAX_POINTS + 1))
+    assert aborted.aborted
+
+    # Sticky from the first completed tile with a clamped point; aborts and flushes leave it
+    assert not clamped_after_tiles([plain, aborted, None, plain])
+    assert clamped_after_tiles([plain, clamped])
+    assert clamped_after_tiles([clamped, plain, aborted, None])
+    assert clamped_after_tiles([aborted, None], bit=True)
+
+
 def test_key_and_hash():
     config = TileConfig(origin=(-100, 0, 1000), recip=(4096, 8192, 2048))
     point = Point(-100 + 16 * 0x12 + 15, 8 * 0x34, 1000 + 32 * 0x56, 0)
@@ -400,6 +432,19 @@
         assert timed_order(keys) == (0, 1, 2, 3) and len(keys) >= 8
 
 
+def test_status_clamped_of_the_overflow_case():
+    # Tile 8 aborts with clamped points among those it took, between two clamping tiles
+    tiles, _ = case_tiles("overflow")
+    memory = WeightMemory(read_hex(gen_cases.CASES_DIR / "overflow" / "wgt.hex"))
+    results = [run_tile(config, memory, points) for config, points in tiles[6:]]
+    assert [r.aborted for r in results] == [False, False, True, False]
+    assert not clamped_after_tiles(results[:1])
+    assert not clamped_after_tiles(results[2:3] + [None])
+    assert clamped_after_tiles(results[:2])
+    assert clamped_after_tiles(results[1:3])
+    assert clamped_after_tiles(results[2:])
+
+
 def test_generator_reproduces_committed_cases(tmp_path):
     gen_cases.generate(root=tmp_path, verbose=False)
     for name in gen_cases.CASES:
--- a/model/vfe_model.py
+++ b/model/vfe_model.py
@@ -299,6 +299,28 @@
     return result
 
 
+# STATUS.CLAMPED, from release 2.1
+
+def status_clamped(bit, load=None, clear=False, reset=False):
+    """STATUS.CLAMPED after one core edge. `load` is the value that CLAMPED_POINTS takes
+    at the edge (None where it keeps its value) and `clear` a STATUS write with bit 7 set
+    acknowledged there. A set wins over a clear at the same edge."""
+    if reset:
+        return False
+    if load:
+        return True
+    return bit and not clear
+
+
+def clamped_after_tiles(results, bit=False):
+    """STATUS.CLAMPED after a run of tiles with no STATUS write between them, None
+    standing for a flush. Aborted tiles and flushes load no count and leave the bit."""
+    for result in results:
+        load = None if result is None or result.aborted else result.clamped_points
+        bit = status_clamped(bit, load)
+    return bit
+
+
 # Drain timing of timed tiles
 
 DRAIN_BASE_EDGES = 99
