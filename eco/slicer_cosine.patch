Slicer: COS[2] = round(4096*cos 15 degrees) = 3956 in the RTL and the model, and a case
that reads back c0 after an update on the 12-point ring at three radii

diff -ru a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -311,6 +311,64 @@
     return model.identity_set(count)
 
 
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
+def build_ring_point(window, *contexts):
+    # take the context count where the generator passes one
+    case = Case("ring_point", window, *contexts)
+    case.notes["parts"] = []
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
+        case.notes["parts"].append((beat, readback))
+        case.idle(FLUSH_CYCLES)
+    return case
+
+
+def check_ring_point(case):
+    for part, (beat, readback) in zip(RING_POINT_PARTS, case.notes["parts"]):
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
 
 def build_workload(window):
@@ -1195,6 +1253,10 @@
 )
 
 
+# Put the ring point case first, with any fields that the other entries carry after the checker
+CASES = (("ring_point", build_ring_point, check_ring_point) + CASES[0][3:],) + CASES
+
+
 def describe_channels():
     print("channel: Saleh AM/AM (%.4f, %.4f) AM/PM (%.4f, %.4f), input back-off %.1f dB"
           % (SALEH_AMPLITUDE + SALEH_PHASE + (INPUT_BACKOFF_DB,)))
diff -ru a/model/nleq_model.py b/model/nleq_model.py
--- a/model/nleq_model.py
+++ b/model/nleq_model.py
@@ -5,7 +5,7 @@
 import sys
 import time
 
-COS = (4096, 4061, 3959, 3784, 3547, 3254, 2896, 2493, 2048, 1567, 1060, 534, 0)
+COS = (4096, 4061, 3956, 3784, 3547, 3250, 2896, 2493, 2048, 1567, 1060, 535, 0)
 
 KIND_SWITCH = 1
 KIND_LOAD = 2
diff -ru a/rtl/nleq_slicer.v b/rtl/nleq_slicer.v
--- a/rtl/nleq_slicer.v
+++ b/rtl/nleq_slicer.v
@@ -113,7 +113,7 @@
         begin
             case (index)
                 4'd0: cosine = 13'd4096;
-                4'd2: cosine = 13'd3959;
+                4'd2: cosine = 13'd3956;
                 4'd3: cosine = 13'd3784;
                 4'd6: cosine = 13'd2896;
                 4'd9: cosine = 13'd1567;
