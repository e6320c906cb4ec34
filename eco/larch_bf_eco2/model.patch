diff -ruN a/model/larch_model.py b/model/larch_model.py
--- a/model/larch_model.py
+++ b/model/larch_model.py
@@ -338,3 +338,20 @@
             self.count += 1
         if lockstep:
             self.aligned_once = True
+
+
+# ID AND STATUS
+# Read values of revision 0x02. Flags are 4-bit masks, bit n for lane n;
+# STATUS[15:12] holds the lanes' aligned flags from revision 0x02 on.
+REVISION = 0x02
+
+
+def id_value(revision=REVISION):
+    return 0x4C42 << 16 | revision << 8 | BEAMS
+
+
+def status_value(half, lockstep, lane_faults, beam_set, lanes_aligned, revision=REVISION):
+    value = int(half) | int(lockstep) << 1 | lane_faults << 4 | beam_set << 8
+    if revision >= 0x02:
+        value |= lanes_aligned << 12
+    return value
diff -ruN a/model/test_larch_model.py b/model/test_larch_model.py
--- a/model/test_larch_model.py
+++ b/model/test_larch_model.py
@@ -183,5 +183,19 @@
         self.assertEqual(hunts.count, 0xFFFF)
 
 
+class IdAndStatus(unittest.TestCase):
+    def test_id(self):
+        self.assertEqual(lm.id_value(), 0x4C420204)
+        self.assertEqual(lm.id_value(revision=0x01), 0x4C420104)
+
+    def test_status_lanes_aligned(self):
+        self.assertEqual(lm.status_value(1, True, 0, 13, 0b1111), 0xFD03)
+        self.assertEqual(lm.status_value(0, False, 0b0010, 0, 0b0000), 0x0020)
+        self.assertEqual(lm.status_value(0, False, 0, 5, 0b1101), 0xD500)
+
+    def test_status_revision_1(self):
+        self.assertEqual(lm.status_value(1, True, 0, 13, 0b1111, revision=0x01), 0x0D03)
+
+
 if __name__ == "__main__":
     unittest.main()
