--- a/model/csi_model.py
+++ b/model/csi_model.py
@@ -35,6 +35,7 @@
 ADDR_WEIGHT = 0x030
 ADDR_SEGCOUNT0 = 0x040
 ID_VALUE = 0x43534930
+REVISION = 1                   # CONFIG[11:8]
 
 STATUS_ERROR, STATUS_SYMBOL, STATUS_WARM, STATUS_BIST = (1 << i for i in range(4))
 CAUSE_NAMES = ("GAP", "JUMP", "PAST_LAST", "START_INDEX", "EARLY_START",
@@ -151,12 +152,13 @@
     return max(first, second) + CORRECTION[min(abs(first - second) >> 2, 31)]
 
 
+# Weight 0 is kept for erasures, so a weak carrier that is not erased gets at least 1.
 def branch_weight(snr, offset, step):
-    return min(max((snr - offset) >> step, 0), 31)
+    return min(max((snr - offset) >> step, 1), 31)
 
 
 def combined_weight(snr, offset, step):
-    return min(max((snr - offset) >> step, 0), 63)
+    return min(max((snr - offset) >> step, 1), 63)
 
 
 def segment_of(carrier, mode):
@@ -657,7 +659,7 @@
         if addr == ADDR_ID:
             return ID_VALUE
         if addr == ADDR_CONFIG:
-            return self.window_taps | NUM_BRANCHES << 4
+            return self.window_taps | NUM_BRANCHES << 4 | REVISION << 8
         return values.get(addr, 0)
 
     # RESULTS
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -55,9 +55,11 @@
 
     def test_weights(self):
         self.assertEqual(model.branch_weight(100, 60, 2), 10)
-        self.assertEqual(model.branch_weight(50, 60, 2), 0)
+        self.assertEqual(model.branch_weight(50, 60, 2), 1)
+        self.assertEqual(model.branch_weight(61, 60, 2), 1)
         self.assertEqual(model.branch_weight(300, -12, 1), 31)
         self.assertEqual(model.combined_weight(150, 140, 0), 10)
+        self.assertEqual(model.combined_weight(-200, 140, 3), 1)
 
 
 class Sequencing(unittest.TestCase):
