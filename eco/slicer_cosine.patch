Slicer: COS[2] = round(4096*cos 15 degrees) = 3956 in the RTL and the model, and the ideal
points of the 12-point ring in the modulation case, whose c0 readbacks tell 3956 from 3959

diff -r -U2 a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -312,4 +312,59 @@
 
 
+# Ideal points of the 12-point ring
+
+# Parts as (constellation, ring, radius R, threshold, samples of lanes 0 and 1, folded angle theta of each lane,
+# c0 after the update). Each part starts from the identity set at step 0, and its c0 is worked by hand.
+# Each radius rounds R*3956 and R*3959 to different codes, so a slicer with COS[2] = 3959 fails every part.
+RING_POINT_PARTS = (
+    ("16APSK", 1, 2000, 0, ((-131, 380), (-131, 380)), (10, 10), (32767, -3516)),
+    ("16APSK", 1, 1000, 0, ((-350, -170), (300, 60)), (2, 2), (22555, -1682)),
+    ("32APSK", 1, 1200, 576, ((260, -90), (70, 240)), (2, 10), (27411, 936)),
+)
+
+
+def add_ring_points(case):
+    case.notes["ring_points"] = []
+    for name, ring, radius, threshold, samples, _, _ in RING_POINT_PARTS:
+        modulation = CONSTELLATIONS[name][0]
+
+        # program the ring from reset
+        case.reset(2)
+        case.config(modulation_packet(modulation))
+        case.config(ring_packet(ring, radius, threshold))
+        case.config(step_packet(0))
+
+        # update c0 with one beat and read it back after the update
+        beat = case.beat(samples)
+        case.idle(model.STAGE_U - model.STAGE_W)
+        readback = case.config(readback_packet(0))
+        case.notes["ring_points"].append((beat, readback))
+        case.idle(FLUSH_CYCLES)
+
+
+def check_ring_points(case):
+    for part, (beat, readback) in zip(RING_POINT_PARTS, case.notes["ring_points"]):
+        name, ring, radius, threshold, samples, thetas, value = part
+        modulation, rings = CONSTELLATIONS[name]
+        label = "%s R%d = %d" % (name, ring, radius)
+
+        # decide both lanes as the slicer does
+        thresholds = list(model.DEFAULT_THRESHOLDS)
+        thresholds[ring] = threshold
+        outputs = case.beats[beat]["y"]
+        decisions = [model.decide(y, modulation, thresholds) for y in outputs]
+        check(outputs == [(2 * i, 2 * q) for i, q in samples],
+              "%s: both lanes meet the identity set (y = 2x)" % label)
+        check(rings[ring][1] == 12 and [decision[0] for decision in decisions] == [ring, ring],
+              "%s: both lanes decide the 12-point ring" % label)
+        check(tuple(decision[1] for decision in decisions) == thetas,
+              "%s: the lanes fold to theta %d and %d" % ((label,) + thetas))
+        check(model.rhu(radius * model.COS[2], 12) < 2047, "%s: the part set by COS[2] stays below 2047" % label)
+
+        # compare c0 with the hand value
+        check(case.updates[beat]["applied"] and case.readbacks[readback] == value,
+              "%s: c0 reads back as (%d, %d)" % ((label,) + value))
+
+
 # Cases
 
@@ -480,4 +535,7 @@
                                           readbacks))
     case.idle(FLUSH_CYCLES)
+
+    # Ideal points of the 12-point ring, each after a reset
+    add_ring_points(case)
     return case
 
@@ -598,4 +656,7 @@
         check(all(value != start for value, start in zip(values, loaded)),
               "%s T%d: every coefficient adapts away from the set of half gain" % (name, ring))
+
+    # ideal points of the 12-point ring
+    check_ring_points(case)
 
 
diff -r -U2 a/model/nleq_model.py b/model/nleq_model.py
--- a/model/nleq_model.py
+++ b/model/nleq_model.py
@@ -6,5 +6,5 @@
 import time
 
-COS = (4096, 4061, 3959, 3784, 3547, 3254, 2896, 2493, 2048, 1567, 1060, 534, 0)
+COS = (4096, 4061, 3956, 3784, 3547, 3250, 2896, 2493, 2048, 1567, 1060, 535, 0)
 
 KIND_SWITCH = 1
diff -r -U2 a/rtl/nleq_slicer.v b/rtl/nleq_slicer.v
--- a/rtl/nleq_slicer.v
+++ b/rtl/nleq_slicer.v
@@ -114,5 +114,5 @@
             case (index)
                 4'd0: cosine = 13'd4096;
-                4'd2: cosine = 13'd3959;
+                4'd2: cosine = 13'd3956;
                 4'd3: cosine = 13'd3784;
                 4'd6: cosine = 13'd2896;
