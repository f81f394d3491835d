diff --git a/model/gnn_model.py b/model/gnn_model.py
index b7d5646..b4f6369 100644
--- a/model/gnn_model.py
+++ b/model/gnn_model.py
@@ -37,6 +37,10 @@ WREAD = 0x140
 OKAY = 0
 ERROR = 1
 
+# RESET VALUES
+# No INT8 score is above 127, so an engine started before THRESHOLD is written sends trailers only.
+THRESHOLD_RESET = 127
+
 # FILE MARKERS
 CFG_END = 0xFFF
 HITS_END = 0xF0000000000000000
@@ -175,7 +179,7 @@ def unpack_pass_rows(rows):
 
 class Config:
     def __init__(self):
-        self.threshold = 0
+        self.threshold = THRESHOLD_RESET
         self.sl_first = [6 * s for s in range(SUPERLAYERS - 1)] + [54]
         self.sl_last = [6 * s + 5 for s in range(SUPERLAYERS - 1)] + [57]
         self.win_dphi = [16] * (SUPERLAYERS - 1)
diff --git a/model/test_model.py b/model/test_model.py
index 4f3aecf..1bd0e62 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -322,7 +322,22 @@ class Registers(unittest.TestCase):
         self.assertEqual(registers.read(model.SUPERLAYER + 4 * 9), (model.OKAY, 54 | (57 << 8)))
         self.assertEqual(registers.read(model.SUPERLAYER + 4 * 2), (model.OKAY, 12 | (17 << 8)))
         self.assertEqual(registers.read(model.WINDOW + 4 * 8), (model.OKAY, 16 | (64 << 8)))
-        self.assertEqual(registers.read(model.THRESHOLD), (model.OKAY, 0))
+        self.assertEqual(registers.read(model.THRESHOLD), (model.OKAY, 0x7F))
+
+    def test_reset_threshold_passes_no_score(self):
+        body = [model.hit_word(0, 0, layer_of(0)), model.hit_word(8, 0, layer_of(0)),
+                model.hit_word(12, 0, layer_of(1))]
+        # Scores are the source cphi times 64: 0, and 128 saturated to 127
+        registers = model.Registers()
+        registers.config.rows = flat_config(64, 0).rows
+        events = model.run_stream(frame(0x3333, body), registers.config)
+        self.assertEqual(events[0].scores, [0, 127])
+        self.assertEqual(events[0].words, [(1, 0x3333, model.trailer_word(0, 3, False, False, False))])
+        self.assertEqual(registers.write(model.THRESHOLD, 0), model.OKAY)
+        events = model.run_stream(frame(0x3333, body), registers.config)
+        self.assertEqual(events[0].words, [
+            (0, 0x3333, model.segment_word(1, 2, 127)),
+            (1, 0x3333, model.trailer_word(1, 3, False, False, False))])
 
     def test_weight_staging(self):
         registers = model.Registers()
@@ -370,7 +385,7 @@ class Registers(unittest.TestCase):
         registers.core_reset()
         self.assertEqual(registers.config.rows[0], 5 << 224)
         self.assertEqual(registers.staging, [0] * 8)
-        self.assertEqual(registers.config.threshold, 0)
+        self.assertEqual(registers.config.threshold, 127)
         self.assertEqual(registers.waddr, 0)
 
     def test_fabric_reset_empties_staging(self):
