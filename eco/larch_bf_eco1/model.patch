diff --git a/model/larch_model.py b/model/larch_model.py
--- a/model/larch_model.py
+++ b/model/larch_model.py
@@ -316,3 +316,25 @@ def block_packets(stimulus, weights, marker, block, seq, discontinuity, config):
         for beam in range(BEAMS):
             beams[beam].append(beam_sample(samples, shifts, weights, half, beam_set, beam))
     return [packet_words(beam, beams[beam], seq, discontinuity) for beam in range(BEAMS)]
+
+
+# HUNTS REGISTER
+# Release 1.1: a hunt counts only once the block has been in lockstep since
+# the last core reset. One call a core cycle, with that cycle's lockstep,
+# hunt_started and register clear; the count saturates at 0xFFFF.
+class HuntsRegister:
+    def __init__(self):
+        self.core_reset()
+
+    def core_reset(self):
+        self.count = 0
+        self.aligned_once = False
+
+    def cycle(self, lockstep, hunt_started, clear=False):
+        counted = hunt_started and self.aligned_once
+        if clear:
+            self.count = int(counted)
+        elif counted and self.count != 0xFFFF:
+            self.count += 1
+        if lockstep:
+            self.aligned_once = True
diff --git a/model/test_larch_model.py b/model/test_larch_model.py
--- a/model/test_larch_model.py
+++ b/model/test_larch_model.py
@@ -150,5 +150,38 @@ class Stimulus(unittest.TestCase):
         self.assertEqual(shifts, {0, 1, 2})
 
 
+class Hunts(unittest.TestCase):
+    def test_first_alignment_not_counted(self):
+        hunts = lm.HuntsRegister()
+        hunts.cycle(lockstep=False, hunt_started=True)
+        hunts.cycle(lockstep=True, hunt_started=False)
+        self.assertEqual(hunts.count, 0)
+        hunts.cycle(lockstep=False, hunt_started=True)
+        self.assertEqual(hunts.count, 1)
+        hunts.cycle(lockstep=False, hunt_started=True)
+        self.assertEqual(hunts.count, 2)
+
+    def test_clear_and_core_reset(self):
+        hunts = lm.HuntsRegister()
+        hunts.cycle(lockstep=True, hunt_started=False)
+        hunts.cycle(lockstep=False, hunt_started=True, clear=True)
+        self.assertEqual(hunts.count, 1)
+        hunts.cycle(lockstep=False, hunt_started=False, clear=True)
+        self.assertEqual(hunts.count, 0)
+        hunts.cycle(lockstep=False, hunt_started=True)
+        self.assertEqual(hunts.count, 1)
+        hunts.core_reset()
+        hunts.cycle(lockstep=False, hunt_started=True)
+        self.assertEqual(hunts.count, 0)
+
+    def test_saturation(self):
+        hunts = lm.HuntsRegister()
+        hunts.cycle(lockstep=True, hunt_started=False)
+        hunts.count = 0xFFFE
+        for _ in range(3):
+            hunts.cycle(lockstep=False, hunt_started=True)
+        self.assertEqual(hunts.count, 0xFFFF)
+
+
 if __name__ == "__main__":
     unittest.main()
