diff -ru -x __pycache__ a/model/melrose_model.py b/model/melrose_model.py
--- a/model/melrose_model.py
+++ b/model/melrose_model.py
@@ -1,6 +1,7 @@
 #!/usr/bin/env python3
 import argparse
 import sys
+from collections import namedtuple
 
 MASK = 0xFFFF_FFFF
 
@@ -51,9 +52,11 @@
 CAUSE_ECALL = 11
 CAUSE_INTERRUPT = 0x8000_0000
 
+ALARM_STARVATION = 0
 ALARM_DATA_FAULT = 2
 ALARM_ILLEGAL = 3
 ALARM_FETCH = 4
+ALARM_ZERO_SEED = 5
 ALARM_SOFTWARE = 6
 ALARM_NESTED = 7
 CAUSE_ALARMS = {
@@ -653,6 +656,28 @@
         return int(cycles * (1.8 if countermeasures else 1.0))
 
 
+# BOOT SEED CHECK
+
+BootOutcome = namedtuple("BootOutcome", "seeded alarms starts")
+
+
+def boot_outcome(seeds, timed_out=False):
+    """Boot of the expander from release 1.2 on.
+
+    seeds holds the words offered to generators 0, 1 and 2 in order, and timed_out says whether a boot timeout came
+    before the seed was complete or refused. The first generator offered four zero words is refused, and no word is
+    asked for after it, so later words do not count.
+    """
+    alarms = {ALARM_STARVATION} if timed_out else set()
+    for words in seeds[:3]:
+        if len(words) < 4:
+            return BootOutcome(False, alarms, False)
+        if not any(words[:4]):
+            return BootOutcome(False, alarms | {ALARM_ZERO_SEED}, False)
+    seeded = len(seeds) >= 3
+    return BootOutcome(seeded, alarms, seeded and not timed_out)
+
+
 # FILES
 
 def read_hex(path, base):
diff -ru -x __pycache__ a/model/selftest.py b/model/selftest.py
--- a/model/selftest.py
+++ b/model/selftest.py
@@ -211,5 +211,33 @@
         self.assertEqual(alu("mulhu", 0xFFFF_FFFF, 0xFFFF_FFFF) & 0xFFFF_FFFF, 0xFFFF_FFFE)
 
 
+class BootSeed(unittest.TestCase):
+    GOOD = [[0x1234_5678, 0, 0, 0], [0, 0, 0, 1], [0xFFFF_FFFF] * 4]
+
+    def test_good_boot_starts(self):
+        self.assertEqual(model.boot_outcome(self.GOOD), (True, set(), True))
+
+    def test_zero_words_refused_for_each_generator(self):
+        for generator in range(3):
+            seeds = [list(words) for words in self.GOOD]
+            seeds[generator] = [0, 0, 0, 0]
+            with self.subTest(generator=generator):
+                self.assertEqual(model.boot_outcome(seeds), (False, {model.ALARM_ZERO_SEED}, False))
+
+    def test_link_stuck_at_zero_raises_one_alarm(self):
+        outcome = model.boot_outcome([[0] * 4] * 3)
+        self.assertEqual(outcome.alarms, {model.ALARM_ZERO_SEED})
+        self.assertFalse(outcome.seeded or outcome.starts)
+
+    def test_timeout_keeps_core_stopped(self):
+        self.assertEqual(model.boot_outcome(self.GOOD, timed_out=True), (True, {model.ALARM_STARVATION}, False))
+        self.assertEqual(model.boot_outcome(self.GOOD[:1] + [[1, 2]], timed_out=True),
+                         (False, {model.ALARM_STARVATION}, False))
+
+    def test_timeout_then_zero_words(self):
+        outcome = model.boot_outcome([[0] * 4] + self.GOOD[1:], timed_out=True)
+        self.assertEqual(outcome, (False, {model.ALARM_STARVATION, model.ALARM_ZERO_SEED}, False))
+
+
 if __name__ == "__main__":
     sys.exit(unittest.main(verbosity=1))
