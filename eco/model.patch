--- model/ple_model.py
+++ model/ple_model.py
@@ -11,6 +11,9 @@
 TOLERANCE = 0x0006
 VOTE_MARGIN = 0x0007
 COUNTER_CLEAR = 0x0008
+TOLERANCE_FIRST = 0x0010
+TOLERANCE_LAST = 0x001F
+TOLERANCE_RESET = 0x10
 COEFFICIENT_BASE = 0x4000
 COEFFICIENT_LAST = 0x4FFF
 
@@ -123,7 +126,9 @@
 
 
 def best_two(candidates, m, tolerance):
-    ranked = sorted(candidates, key=lambda candidate: rank_key(candidate[1], m, candidate[0], tolerance))
+    # tolerance: one value for every plane, or a sequence of 16 entries by plane
+    entries = [tolerance] * PLANES if isinstance(tolerance, int) else list(tolerance)
+    ranked = sorted(candidates, key=lambda candidate: rank_key(candidate[1], m, candidate[0], entries[candidate[0]]))
     best1 = ranked[0] if ranked else None
     best2 = ranked[1] if len(ranked) > 1 else None
     return best1, best2
@@ -208,7 +213,7 @@
         self.threshold = 0x20
         self.w_min = 0x0000
         self.w_max = 0xFFFF
-        self.tolerance = 0x10
+        self.tolerances = [TOLERANCE_RESET] * PLANES
         self.vote_margin = 0x08
         self.staging = [0, 0, 0]
         self.counters = {name: 0 for name, _, _ in COUNTERS}
@@ -248,7 +253,9 @@
         elif address == W_MAX:
             self.w_max = data
         elif address == TOLERANCE:
-            self.tolerance = data & 0xFF
+            self.tolerances = [data & 0xFF] * PLANES
+        elif TOLERANCE_FIRST <= address <= TOLERANCE_LAST:
+            self.tolerances[address - TOLERANCE_FIRST] = data & 0xFF
         elif address == VOTE_MARGIN:
             self.vote_margin = data & 0x3F
         elif address == COUNTER_CLEAR:
@@ -278,7 +285,9 @@
         if address == W_MAX:
             return self.w_max
         if address == TOLERANCE:
-            return self.tolerance
+            return self.tolerances[0]
+        if TOLERANCE_FIRST <= address <= TOLERANCE_LAST:
+            return self.tolerances[address - TOLERANCE_FIRST]
         if address == VOTE_MARGIN:
             return self.vote_margin
         for name, low, width in COUNTERS:
@@ -354,7 +363,7 @@
 
     def _score(self, row, u):
         m = self.map_value(row, u)
-        best1, best2 = best_two(self.candidates(row, u), m, self.tolerance)
+        best1, best2 = best_two(self.candidates(row, u), m, self.tolerances)
         if best1 is not None:
             self.maps[self.write_buffer].cells[row >> 4][cell_index(u)] = best1[1]
         return best1, best2
--- model/selftest.py
+++ model/selftest.py
@@ -108,6 +108,15 @@
     expect("key beyond tolerance", pm.rank_key(530, 500, 2, 16), (1, 0, 2))
     expect("key at the tolerance", pm.rank_key(484, 500, 2, 16), (0, 16, 2))
     expect("key with an empty cell", pm.rank_key(530, 0, 2, 16), (1, 0, 2))
+
+    # each plane against its own entry
+    entries = [10] * 16
+    entries[0] = entries[15] = 60
+    outer = [(0, 1040), (7, 1012), (15, 1050)]
+    expect("outer planes wider", pm.best_two(outer, 1000, entries), ((0, 1040), (15, 1050)))
+    expect("one entry for all", pm.best_two(outer, 1000, 10), ((0, 1040), (7, 1012)))
+    entries[7] = 12
+    expect("distance ranks across entries", pm.best_two(outer, 1000, entries), ((7, 1012), (0, 1040)))
     expect("small w is not near an empty cell", pm.rank_key(5, 0, 2, 16), (1, 0, 2))
 
 
@@ -333,9 +342,11 @@
     model.write_reg(pm.THRESHOLD, 0x1234)
     model.write_reg(pm.VOTE_MARGIN, 0xFFFF)
     model.write_reg(pm.ID, 0)
-    model.write_reg(0x0010, 0x55)
+    model.write_reg(0x0009, 0x55)
+    model.write_reg(0x0010, 0x1255)
     expect("field widths", (model.read_reg(pm.THRESHOLD), model.read_reg(pm.VOTE_MARGIN), model.read_reg(pm.ID)), (0x34, 0x3F, 0x504C))
-    expect("reserved and unlisted read 0", (model.read_reg(0x0010), model.read_reg(0x002A), model.read_reg(0x5000)), (0, 0, 0))
+    expect("unlisted read 0", (model.read_reg(0x0009), model.read_reg(0x002A), model.read_reg(0x5000)), (0, 0, 0))
+    expect("plane 0 entry", (model.read_reg(0x0010), model.read_reg(pm.TOLERANCE)), (0x55, 0x55))
 
     model.status_overflow = 1
     model.write_reg(pm.STATUS, 0x0002)
@@ -381,11 +392,30 @@
     expect("COUNTER_CLEAR", (model.read_reg(0x0021), model.read_reg(0x0020), model.read_reg(0x0027)), (0, 0, 0))
 
 
+def check_tolerance_entries():
+    model = pm.PleModel()
+    expect("entries after reset", [model.read_reg(pm.TOLERANCE_FIRST + plane) for plane in range(16)], [0x10] * 16)
+    for plane in range(16):
+        model.write_reg(pm.TOLERANCE_FIRST + plane, 0x100 + plane + 1)
+    expect("entries read back", [model.read_reg(pm.TOLERANCE_FIRST + plane) for plane in range(16)],
+           [plane + 1 for plane in range(16)])
+    expect("TOLERANCE reads plane 0", model.read_reg(pm.TOLERANCE), 1)
+    model.write_reg(pm.TOLERANCE, 0x01FF)
+    expect("TOLERANCE writes every entry", [model.read_reg(pm.TOLERANCE_FIRST + plane) for plane in range(16)],
+           [0xFF] * 16)
+    model.write_reg(pm.CONTROL, pm.CONTROL_DATAPATH_RESET)
+    model.write_reg(pm.TOLERANCE_FIRST + 3, 5)
+    model.write_reg(pm.CONTROL, 0)
+    expect("entry written during the datapath reset", model.read_reg(pm.TOLERANCE_FIRST + 3), 5)
+    expect("other entries kept", model.read_reg(pm.TOLERANCE_FIRST + 4), 0xFF)
+
+
 CHECKS = [
     check_peaks, check_peak_cap, check_centroid, check_plane, check_candidate_window, check_ranking,
     check_vote, check_no_merge_of_resolved_labels, check_resolved_roots_stay_apart, check_resolved_parent_stays,
     check_unresolved_merge, check_dropped_row, check_forced_release, check_exhaustion, check_end_to_end,
     check_disabled_frame, check_truncation, check_invalid_band_reads_empty, check_recip, check_registers, check_counters,
+    check_tolerance_entries,
 ]
 
 
