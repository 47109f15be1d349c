--- a/model/motion_model.py
+++ b/model/motion_model.py
@@ -5,7 +5,7 @@
 ADDRESS_MASK = (1 << 24) - 1
 LFSR_SEED = 0xACE1
 LFSR_TAPS = 0xB400
-FLAT_LIMIT = 4096
+FLAT_LIMIT = 16384
 
 SEARCH_DX = 16
 SEARCH_DY = 8
--- a/model/test_motion_model.py
+++ b/model/test_motion_model.py
@@ -32,15 +32,61 @@
     assert (score.gain, score.offset) == (128, 20)
 
 
+def raised(steps):
+    """64 pixels of 100, with (step, count) pairs raised above it."""
+    pixels = []
+    for step, count in steps:
+        pixels += [100 + step] * count
+    return pixels + [100] * (64 - len(pixels))
+
+
 def test_flat_limit():
-    # d = 1024 is flat, d = 4096 is not: there n = 11d and the gain clamps
+    # d = 1024 and d = 4096 are flat, the second with n = 11d. d = 16384 is
+    # not: there n = 5.5d and the gain clamps, offset 100 - (25564 >> 7)
     score = model.score_block(alternate(89, 111), alternate(100, 101), 1, 8)
     assert score.denominator == 1024
     assert (score.gain_rule, score.gain) == ("flat", 128)
     score = model.score_block(alternate(89, 111), alternate(99, 101), 1, 8)
     assert score.denominator == 4096
     assert score.numerator == 45056
-    assert (score.gain_rule, score.gain) == ("maximum", 255)
+    assert (score.gain_rule, score.gain, score.offset) == ("flat", 128, 0)
+    score = model.score_block(alternate(89, 111), alternate(98, 102), 1, 8)
+    assert score.denominator == 16384
+    assert score.numerator == 90112
+    assert (score.gain_rule, score.gain, score.offset) == ("maximum", 255, -99)
+
+
+def test_flat_limit_edges():
+    # d = 64 * squares - sum^2 of the steps: 64 * 79 - 31^2, 64 * 68 - 16^2
+    # and 64 * 271 - 31^2. With c = 2r - 80, n = 2d, mc = 121 and mr = 100.
+    for steps, denominator in (([(4, 4), (1, 15)], 4095), ([(5, 2), (3, 2)], 4096),
+                               ([(15, 1), (6, 1), (1, 10)], 16383)):
+        reference = raised(steps)
+        score = model.score_block([2 * r - 80 for r in reference], reference, 1, 8)
+        assert score.denominator == denominator
+        assert score.numerator == 2 * denominator
+        assert (score.gain_rule, score.gain, score.offset) == ("flat", 128, 21)
+        score = model.score_block([200 - r for r in reference], reference, 1, 8)
+        assert score.numerator == -denominator
+        assert (score.gain_rule, score.gain, score.offset) == ("flat", 128, 0)
+
+    # half the steps of the 16383 reference: n = 64 * 123 - 10 * 31
+    reference = raised([(15, 1), (6, 1), (1, 10)])
+    score = model.score_block([100 + (r - 100) // 2 for r in reference], reference, 1, 8)
+    assert score.numerator == 7562
+    assert (score.gain_rule, score.gain, score.offset) == ("flat", 128, 0)
+
+    # d = 16384 takes the fit for every n: n = d / 2, n = -d and n = 0
+    reference = alternate(98, 102)
+    score = model.score_block(alternate(99, 101), reference, 1, 8)
+    assert (score.denominator, score.numerator) == (16384, 8192)
+    assert (score.gain_rule, score.gain, score.offset) == ("fraction", 64, 50)
+    score = model.score_block([200 - r for r in reference], reference, 1, 8)
+    assert score.numerator == -16384
+    assert (score.gain_rule, score.gain, score.offset) == ("negative", 0, 100)
+    score = model.score_block([77] * 64, reference, 1, 8)
+    assert score.numerator == 0
+    assert (score.gain_rule, score.gain, score.offset) == ("negative", 0, 77)
 
 
 def test_negative_gain():
