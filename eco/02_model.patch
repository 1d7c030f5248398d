# ----------------------------------------------------------------------------
# 02_model.patch  Reference model reconstruction and its checks
# ----------------------------------------------------------------------------
--- a/model/codec.py
+++ b/model/codec.py
@@ -31,8 +31,16 @@
     return saturate16(magnitude)
 
 
+def reconstruct(level, step):
+    # 3/8 of a step farther from zero, in 1/128 of the level's unit
+    if level == 0:
+        return 0
+    offset = 3 if level > 0 else -3
+    return ((8 * level + offset) * step + 64) >> 7
+
+
 def dequantize(level, step):
-    return saturate16((level * step + 8) >> 4)
+    return saturate16(reconstruct(level, step))
 
 
 # ----------------------------------------------------------------------------
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -6,6 +6,7 @@
 import os
 import sys
 
+import codec
 import images
 import schedule
 import stream
@@ -263,7 +264,7 @@
         raise SystemExit("saturate: unexpected errors %x" % result.errors)
     for plane in range(stream.PLANES):
         for band in range(10):
-            products = [(level * steps[plane][band] + 8) >> 4 for level in result.frames[0].levels[plane][band]]
+            products = [codec.reconstruct(level, steps[plane][band]) for level in result.frames[0].levels[plane][band]]
             if max(products) <= 32767 or (band > 0 and min(products) >= -32768):
                 raise SystemExit("saturate: plane %d band %d does not saturate both ways" % (plane, band))
     write_case("saturate", words, result, encoded, steps=steps)
--- a/model/selftest.py
+++ b/model/selftest.py
@@ -229,8 +229,10 @@
     identity = all(codec.dequantize(codec.quantize(value, 16), 16) == value for value in range(-32768, 32768, 7))
     tally.check("quantizer: step 16 is lossless", identity)
 
-    samples = [(codec.dequantize(-1, 24), -1), (codec.dequantize(1, 24), 2), (codec.dequantize(-3, 27), -5),
-               (codec.dequantize(3, 27), 5), (codec.dequantize(32767, 0xFFFF), 32767),
+    samples = [(codec.dequantize(-1, 24), -2), (codec.dequantize(1, 24), 2), (codec.dequantize(-3, 27), -6),
+               (codec.dequantize(3, 27), 6), (codec.dequantize(2, 40), 6), (codec.dequantize(-2, 40), -6),
+               (codec.dequantize(1, 64), 6), (codec.dequantize(-1, 64), -5), (codec.dequantize(0, 0xFFFF), 0),
+               (codec.dequantize(32767, 0xFFFF), 32767),
                (codec.dequantize(-32768, 0xFFFF), -32768), (codec.quantize(-100, 40), -40), (codec.quantize(100, 40), 40)]
     tally.check("quantizer: rounding and saturation examples", all(got == want for got, want in samples), samples)
 
