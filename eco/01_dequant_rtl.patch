# ----------------------------------------------------------------------------
# 01_dequant_rtl.patch  Dequantizer offset of 3/8 of a step
# ----------------------------------------------------------------------------
--- a/rtl/partition/dequant.v
+++ b/rtl/partition/dequant.v
@@ -28,22 +28,36 @@
     wire signed [24:0] product_low_next  = level * step_low;
     wire signed [24:0] product_high_next = level * step_high;
 
+    // Offset of 3/8 of a step away from zero, in 1/128 of the level's unit:
+    // three steps, inverted for a negative level and zero for a zero level.
+    // The inverted offset takes its carry in the stage 2 sum.
+    wire        [17:0] triple_step = {2'b00, in_step} + {1'b0, in_step, 1'b0};
+    wire               negative    = in_q[15];
+    wire               nonzero     = |in_q;
+    wire        [17:0] offset_next = nonzero ? (triple_step ^ {18{negative}}) : 18'd0;
+
     reg               product_valid;
     reg        [3:0]  product_band;
     reg signed [23:0] product_low;
     reg signed [23:0] product_high;
+    reg        [17:0] offset;
+    reg               offset_negative;
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            product_valid <= 1'b0;
-            product_band  <= 4'd0;
-            product_low   <= 24'sd0;
-            product_high  <= 24'sd0;
+            product_valid   <= 1'b0;
+            product_band    <= 4'd0;
+            product_low     <= 24'sd0;
+            product_high    <= 24'sd0;
+            offset          <= 18'd0;
+            offset_negative <= 1'b0;
         end else begin
-            product_valid <= in_valid;
-            product_band  <= in_band;
-            product_low   <= product_low_next[23:0];
-            product_high  <= product_high_next[23:0];
+            product_valid   <= in_valid;
+            product_band    <= in_band;
+            product_low     <= product_low_next[23:0];
+            product_high    <= product_high_next[23:0];
+            offset          <= offset_next;
+            offset_negative <= negative;
         end
     end
 
@@ -51,13 +65,21 @@
     // Stage 2: sum, round, saturate
     // ------------------------------------------------------------------------
 
-    wire signed [31:0] sum     = {product_high, 8'd0} + {{8{product_low[23]}}, product_low} + 32'sd8;
-    wire signed [27:0] rounded = sum[31:4];
-    wire               above   = ~rounded[27] & (|rounded[26:15]);
-    wire               below   = rounded[27] & ~(&rounded[26:15]);
-    wire        [15:0] result  = above ? 16'h7FFF :
-                                 below ? 16'h8000 :
-                                         rounded[15:0];
+    // The sum is in 1/128 of the level's unit, so the product moves up by
+    // three bits and the rounding constant 64 fills a zero bit of the high
+    // product. A carry-save row takes the offset ahead of a single sum.
+    wire        [34:0] term_high      = {product_high, 11'd64};
+    wire        [34:0] term_low       = {{8{product_low[23]}}, product_low, 3'd0};
+    wire        [34:0] term_step      = {{17{offset_negative}}, offset};
+    wire        [34:0] save_sum       = term_high ^ term_low ^ term_step;
+    wire        [34:0] save_carry     = (term_high & term_low) | (term_high & term_step) | (term_low & term_step);
+    wire signed [34:0] sum            = save_sum + {save_carry[33:0], offset_negative};
+    wire signed [27:0] rounded        = sum[34:7];
+    wire               above          = ~rounded[27] & (|rounded[26:15]);
+    wire               below          = rounded[27] & ~(&rounded[26:15]);
+    wire        [15:0] result         = above ? 16'h7FFF :
+                                        below ? 16'h8000 :
+                                                rounded[15:0];
 
     reg [15:0] coefficient;
 
