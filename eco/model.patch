diff --git a/model/case_files.py b/model/case_files.py
index da86f20..c77d9b0 100644
--- a/model/case_files.py
+++ b/model/case_files.py
@@ -20,13 +20,14 @@ def read_hex(path):
     return values
 
 
-def write_case(name, image_in, beats, image_out, meta):
+def write_case(name, image_in, beats, image_out, meta, clipped=()):
     folder = CASES / name
     folder.mkdir(parents=True, exist_ok=True)
     write_hex(folder / "image_in.hex", image_in, 16)
     write_hex(folder / "stream.hex", [beat.pack() for beat in beats], 64)
     write_hex(folder / "image_out.hex", image_out, 16)
     write_hex(folder / "meta.hex", meta, 8)
+    write_hex(folder / "clipped.hex", clipped, 8)
 
 
 def read_case(name):
@@ -36,4 +37,5 @@ def read_case(name):
         "beats": [Beat.unpack(word) for word in read_hex(folder / "stream.hex")],
         "image_out": read_hex(folder / "image_out.hex"),
         "meta": read_hex(folder / "meta.hex"),
+        "clipped": read_hex(folder / "clipped.hex") if (folder / "clipped.hex").exists() else [],
     }
diff --git a/model/make_cases.py b/model/make_cases.py
index 9a0598a..9817abf 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -2,8 +2,8 @@ import math
 import random
 
 from case_files import CASES, read_case, write_case, write_hex
-from osem_model import (MASK16, Beat, Engine, ratio, reciprocal, seed, update, voxel_at, voxel_bank,
-                        voxel_word)
+from osem_model import (MASK16, Beat, Engine, clipped_ratio, ratio, reciprocal, seed, update, voxel_at,
+                        voxel_bank, voxel_word)
 from stream_rules import full_rate_violations, phases
 
 
@@ -253,6 +253,27 @@ def edge_target(engine, lane, program, ray):
     raise ValueError("lane %d has no voxel left for ratio %d" % (lane, value))
 
 
+# The first count at which a ratio on this voxel clips, for each weight from the top, gives
+# the ray just below it. One weight leaves that ray at exactly 0xFFFF, unclipped, and another
+# has a first clipped ratio that truncates to 0xFFFF, so its rounding alone clips it.
+def saturation_edge_rays(engine, bins, voxel):
+    scale = engine.count_scale
+    found = {}
+    for weight in range(MASK16, 0, -1):
+        total = engine.read_voxel(voxel) * weight
+        count = max(1, ((MASK16 * total) >> (scale + 28)) - 2)
+        while not clipped_ratio(total, count, scale)[1]:
+            count += 1
+        inverse, exponent = reciprocal(total)
+        if ratio(total, count - 1, scale) == MASK16:
+            found.setdefault(bins[0], (weight, count - 1))
+        if (count * inverse) >> (exponent - 4 - scale) == MASK16:
+            found.setdefault(bins[1], (weight, count))
+        if len(found) == 2:
+            return [Ray.of(bin_index, [(voxel, weight)], count) for bin_index, (weight, count) in found.items()]
+    raise ValueError("no saturation edge on voxel %d" % voxel)
+
+
 # case assembly
 
 class Case:
@@ -265,11 +286,20 @@ class Case:
         self.engine.count_scale = scale
         self.engine.load(self.image_in)
         self.beats = []
+        self.clip_marks = []
         self.planned_errors = 0
 
+    # beats that end a clipped ray (kind 1) or an unclipped ray at 0xFFFF (kind 2)
     def add(self, beats):
-        self.engine.run(beats)
-        self.beats += beats
+        stats = self.engine.stats
+        for beat in beats:
+            clipped, exact = stats["ratios clipped"], stats["ratios 0xFFFF unclipped"]
+            self.engine.take(beat)
+            if stats["ratios clipped"] > clipped:
+                self.clip_marks.append(len(self.beats) << 4 | 1)
+            elif stats["ratios 0xFFFF unclipped"] > exact:
+                self.clip_marks.append(len(self.beats) << 4 | 2)
+            self.beats.append(beat)
 
     def counted(self, rays):
         for ray in rays:
@@ -280,9 +310,10 @@ class Case:
     def write(self, full_rate=False):
         self.engine.finish()
         phase_count = len(phases(self.beats))
+        exact = self.engine.stats["ratios 0xFFFF unclipped"]
         meta = [len(self.beats), self.scale, self.engine.error_count,
-                self.engine.subset_count, phase_count, 0, 0, 0]
-        write_case(self.name, self.image_in, self.beats, self.engine.unload(), meta)
+                self.engine.subset_count, phase_count, self.engine.saturation_count, exact, 0]
+        write_case(self.name, self.image_in, self.beats, self.engine.unload(), meta, self.clip_marks)
 
         assert self.engine.error_count == self.planned_errors, (
             self.name, self.engine.error_count, self.planned_errors)
@@ -294,9 +325,11 @@ class Case:
         check.load(stored["image_in"])
         check.run(stored["beats"])
         assert check.unload() == stored["image_out"], self.name
-        print("%-10s %5d beats, %d subsets, %d phases, k = %d, %d errors, %s"
+        assert check.saturation_count == stored["meta"][5] == len(
+            [mark for mark in stored["clipped"] if mark & 15 == 1]), self.name
+        print("%-10s %5d beats, %d subsets, %d phases, k = %d, %d errors, %d clipped, %d at 0xFFFF, %s"
               % (self.name, len(self.beats), self.engine.subset_count, phase_count,
-                 self.scale, self.engine.error_count,
+                 self.scale, self.engine.error_count, self.engine.saturation_count, exact,
                  "full rate" if not violations else "not full rate"))
 
 
@@ -662,6 +695,7 @@ def extremes():
         edge = (2 * MASK16 + 1) * total // (2 << 19)
         rays.append(Ray.of(bin_index, [(small[bin_index & 3][1], weight)],
                            min(MASK16, edge + (bin_index & 3) - 1)))
+    rays += saturation_edge_rays(case.engine, (58, 59), voxel_at(0, 0, 0))
 
     # the ray sum wraps at 2^40
     wrap = Ray(64, MASK16)
diff --git a/model/osem_model.py b/model/osem_model.py
index feabdf5..cb1f4c3 100644
--- a/model/osem_model.py
+++ b/model/osem_model.py
@@ -24,16 +24,22 @@ def reciprocal(value):
     return (start * error) >> 16, exponent
 
 
-def ratio(total, count, scale):
+# the ratio, and whether its saturation at 0xFFFF changed it
+def clipped_ratio(total, count, scale):
     if total == 0 or count == 0:
-        return 0
+        return 0, False
     inverse, exponent = reciprocal(total)
     product = count * inverse
     # the sum is 16.16 and the ratio 4.12, so r = count * 2^(k + 28) / S
     shift = exponent - 4 - scale
     if shift <= 0:
-        return MASK16
-    return min((product + (1 << (shift - 1))) >> shift, MASK16)
+        return MASK16, True
+    rounded = (product + (1 << (shift - 1))) >> shift
+    return min(rounded, MASK16), rounded > MASK16
+
+
+def ratio(total, count, scale):
+    return clipped_ratio(total, count, scale)[0]
 
 
 def quotient(back, norm):
@@ -123,6 +129,7 @@ class Engine:
     def reset(self):
         self.error_count = 0
         self.subset_count = 0
+        self.saturation_count = 0
         self.running = False
         self.phase = None
         self.scale = 0
@@ -251,11 +258,15 @@ class Engine:
 
         self.ray_open = not beat.ray_last
         if beat.ray_last:
-            value = ratio(self.ray_sum, beat.ray_count, self.scale)
+            value, clipped = clipped_ratio(self.ray_sum, beat.ray_count, self.scale)
+            if clipped:
+                self.saturation_count = min(MASK16, self.saturation_count + 1)
             self.write_ratio(beat.ray_bin, value)
             self.stats["rays"] += 1
             self.stats["ratios zero"] += value == 0
             self.stats["ratios saturated"] += value == MASK16
+            self.stats["ratios clipped"] += clipped
+            self.stats["ratios 0xFFFF unclipped"] += value == MASK16 and not clipped
             self.ray_sum = 0
 
     def backward(self, beat):
diff --git a/model/run_case.py b/model/run_case.py
index 96bc5a0..e62ddf7 100644
--- a/model/run_case.py
+++ b/model/run_case.py
@@ -37,6 +37,8 @@ def main(name):
         ("beats", meta[0], len(beats)),
         ("ERROR_COUNT", meta[2], engine.error_count),
         ("SUBSET_COUNT", meta[3], engine.subset_count),
+        ("SATURATION_COUNT", meta[5], engine.saturation_count),
+        ("ratios 0xFFFF unclipped", meta[6], engine.stats["ratios 0xFFFF unclipped"]),
         ("phases", meta[4], len(phases(beats))),
         ("unload words differing", 0, sum(a != b for a, b in zip(case["image_out"], image_out))),
     ]
diff --git a/model/selftest.py b/model/selftest.py
index 00978df..72b824c 100644
--- a/model/selftest.py
+++ b/model/selftest.py
@@ -3,7 +3,7 @@ import sys
 
 import numpy as np
 
-from osem_model import MASK16, MASK40, quotient, ratio, reciprocal, seed, update
+from osem_model import MASK16, MASK40, clipped_ratio, quotient, ratio, reciprocal, seed, update
 
 SAMPLES = 200000
 
@@ -47,9 +47,16 @@ def ratio_inputs(rng):
 def check_ratio(rng):
     worst = (0, None)
     worst_unrounded = 0.0
+    clip_misses = []
     for total, count, scale in ratio_inputs(rng):
-        value = ratio(total, count, scale)
+        value, clipped = clipped_ratio(total, count, scale)
+        assert value == ratio(total, count, scale)
         difference = abs(value - ideal_ratio(total, count, scale))
+
+        # within one LSB of the rounded ideal, only ideals of 0xFFFF and 0x10000 may go either way
+        unsaturated = (2 * (count << (scale + 28)) + total) // (2 * total)
+        if clipped != (unsaturated > MASK16) and unsaturated not in (MASK16, MASK16 + 1):
+            clip_misses.append((total, count, scale))
         if difference > worst[0]:
             worst = (difference, (total, count, scale, value))
         exact = count * 2 ** (scale + 28) / total
@@ -59,7 +66,10 @@ def check_ratio(rng):
           % (worst[0], worst_unrounded))
     if worst[1]:
         print("  at S = %d, count = %d, k = %d, r = %d" % worst[1])
-    return worst[0] <= 1
+    print("ratio: %d clip flags differ from the ideal's beyond one LSB of 0xFFFF" % len(clip_misses))
+    if clip_misses:
+        print("  first at S = %d, count = %d, k = %d" % clip_misses[0])
+    return worst[0] <= 1 and not clip_misses
 
 
 def update_inputs(rng):
