--- a/model/sce_model.py
+++ b/model/sce_model.py
@@ -276,6 +276,8 @@
     window: tuple = None           # entries left to the binary search after the fences
     probes: int = 0                # key-bank probes of a search by lower middle
     requester: int = None
+    path: tuple = ()               # entries that the probes read
+    failed: bool = False           # a probe read an entry that fails its parity check
 
     @property
     def remote(self):
@@ -301,22 +303,29 @@
     return (first + 1, last)
 
 
-def count_probes(lane, window, parent):
+def probe_path(lane, window, parent):
+    """Entries that the binary search reads, in order."""
     low, high = window
-    probes = 0
+    path = []
     while low <= high:
         middle = (low + high) // 2
-        probes += 1
+        path.append(middle)
         if lane.entries[middle].parent == parent:
             break
         if lane.entries[middle].parent < parent:
             low = middle + 1
         else:
             high = middle - 1
-    return probes
+    return path
+
+
+def count_probes(lane, window, parent):
+    return len(probe_path(lane, window, parent))
 
 
-def search(lanes, split_keys, requester, center_key, tap):
+def search(lanes, split_keys, requester, center_key, tap, failed_entries=frozenset()):
+    """failed_entries holds (lane, entry) pairs whose stored copy fails its parity check. A
+    search that reads one of them, on the way or at its end, answers a miss."""
     key = neighbor_key(center_key, tap)
     answer = Answer(tap, key, requester=requester)
     if key is None:
@@ -327,13 +336,15 @@
     answer.window = fence_window(lane, parent)
     if answer.window is None:
         return answer
-    answer.probes = count_probes(lane, answer.window, parent)
+    answer.path = tuple(probe_path(lane, answer.window, parent))
+    answer.probes = len(answer.path)
+    answer.failed = any((answer.owner, index) in failed_entries for index in answer.path)
     low, high = answer.window
     for index in range(low, high + 1):
         entry = lane.entries[index]
         if entry.parent == parent:
             answer.entry = index
-            if entry.child_mask >> octant & 1:
+            if entry.child_mask >> octant & 1 and not answer.failed:
                 answer.hit = True
                 below = entry.child_mask & ((1 << octant) - 1)
                 answer.address = entry.first_child + bin(below).count("1")
@@ -360,6 +371,7 @@
     lanes: list = None
     answers: dict = None           # (lane, F0 address of the center) -> list of 27 answers
     outputs: dict = None           # center key -> y after ReLU
+    failed_reads: int = 0          # searches that read an entry failing its parity check
 
 
 def end_beat(sequence, count, overflow, order):
@@ -375,7 +387,7 @@
     return all(later > earlier for earlier, later in zip(keys, keys[1:]))
 
 
-def run_tile(tile, weights, sequence, with_answers=False):
+def run_tile(tile, weights, sequence, with_answers=False, failed_entries=frozenset()):
     keys = [voxel.key for voxel in tile.voxels]
     order = not keys_in_order(keys)
     split = split_tile(keys, tile.header_count())
@@ -386,6 +398,7 @@
     features = {voxel.key: voxel.feature for voxel in tile.voxels}
     outputs = {}
     answers = {} if with_answers else None
+    failed_reads = 0
     for lane_number, lane in enumerate(lanes):
         for address, index in enumerate(lane.voxels):
             voxel = tile.voxels[index]
@@ -394,6 +407,10 @@
             accumulator = [0] * CHANNELS
             for tap in range(TAPS):
                 neighbor = neighbor_key(voxel.key, tap)
+                if failed_entries and neighbor is not None:
+                    if search(lanes, split.split_keys, lane_number, voxel.key, tap, failed_entries).failed:
+                        failed_reads += 1
+                        continue
                 if neighbor is None or neighbor not in features:
                     continue
                 inputs = features[neighbor]
@@ -405,7 +422,8 @@
                 for o in range(CHANNELS)]
             if with_answers:
                 answers[(lane_number, address)] = [
-                    search(lanes, split.split_keys, lane_number, voxel.key, tap) for tap in range(TAPS)]
+                    search(lanes, split.split_keys, lane_number, voxel.key, tap, failed_entries)
+                    for tap in range(TAPS)]
 
     pooled = {}
     for key in sorted(outputs):
@@ -416,7 +434,7 @@
             pooled[parent] = list(outputs[key])
     beats = [result_beat(parent, pooled[parent]) for parent in sorted(pooled)]
     beats.append(end_beat(sequence, len(beats), False, order))
-    return TileResult(beats, False, order, split, lanes, answers, outputs)
+    return TileResult(beats, False, order, split, lanes, answers, outputs, failed_reads)
 
 
 # BLOCK STREAM
@@ -427,7 +445,8 @@
         self.banks = [None, None]
         self.sequence = 0
         self.tiles_ended = 0
-        self.status = {"done": False, "overflow": False, "order": False, "header": False}
+        self.status = {"done": False, "overflow": False, "order": False, "header": False, "parity": False}
+        self.failed_entries = frozenset()    # (lane, entry) pairs whose key-bank copy fails parity
 
     def reset_core(self):
         self.sequence = 0
@@ -446,10 +465,11 @@
         weights = self.banks[tile.bank]
         if weights is None and tile.voxels and tile.header_count() <= TILE_LIMIT:
             raise ValueError("tile uses a bank that was never loaded")
-        result = run_tile(tile, weights, self.sequence, with_answers)
+        result = run_tile(tile, weights, self.sequence, with_answers, self.failed_entries)
         self.sequence = (self.sequence + 1) % SEQUENCE_MODULO
         self.tiles_ended += 1
         self.status["done"] = True
         self.status["overflow"] |= result.overflow
         self.status["order"] |= result.order
+        self.status["parity"] |= result.failed_reads > 0
         return result
--- a/model/test_sce_model.py
+++ b/model/test_sce_model.py
@@ -108,5 +108,29 @@
         self.assertTrue(answer.remote)
 
 
+class Parity(unittest.TestCase):
+
+    def test_failed_entry_fails_every_search_that_reads_it(self):
+        weights = blank_weights()
+        for channel in range(8):
+            weights.taps[13][channel][channel] = 1
+        tile = model.Tile(voxels_in_parents([1] * 40))
+        result = model.run_tile(tile, weights, 0, with_answers=True, failed_entries={(0, 4)})
+        own = {address: answers[13] for (lane, address), answers in result.answers.items() if lane == 0}
+        self.assertEqual([own[a].path for a in (0, 1, 4, 6, 8)], [(0,), (4, 2, 1), (4,), (4, 6), (8,)])
+        self.assertEqual([a for a in sorted(own) if not own[a].hit], [1, 2, 3, 4, 5, 6, 7])
+        self.assertEqual(result.outputs[tile.voxels[3].key], [0] * 8)
+        self.assertEqual(result.outputs[tile.voxels[8].key], [9] * 8)
+        self.assertEqual(result.outputs[tile.voxels[14].key], [15] * 8)
+        self.assertGreater(result.failed_reads, 0)
+
+    def test_no_failed_entry_changes_nothing(self):
+        tile = model.Tile(voxels_in_parents([8, 8, 4]))
+        plain = model.run_tile(tile, blank_weights(), 0)
+        checked = model.run_tile(tile, blank_weights(), 0, failed_entries={(3, 0)})
+        self.assertEqual(plain.beats, checked.beats)
+        self.assertEqual(checked.failed_reads, 0)
+
+
 if __name__ == "__main__":
     unittest.main()
