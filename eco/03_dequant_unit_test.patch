# ----------------------------------------------------------------------------
# 03_dequant_unit_test.patch  Dequantizer unit testbench reference
# ----------------------------------------------------------------------------
--- a/tests/unit/dequant_tb.sv
+++ b/tests/unit/dequant_tb.sv
@@ -40,12 +40,18 @@
   );
 
   // ==========================================================================
-  // Reference: (q * step + 8) >> 4, floor, saturated to 16 bits
+  // Reference: ((8 q + 3 sign(q)) * step + 64) >> 7, floor, saturated to
+  // 16 bits
   // ==========================================================================
 
   function automatic logic [15:0] reference(logic [15:0] q, logic [15:0] step);
+    longint level;
     longint value;
-    value = (longint'($signed(q)) * longint'(step) + 8) >>> 4;
+    level = longint'($signed(q));
+    if (level == 0)
+      value = 0;
+    else
+      value = ((8 * level + ((level < 0) ? -3 : 3)) * longint'(step) + 64) >>> 7;
     if (value > 32767)
       value = 32767;
     if (value < -32768)
