Offset clamp in the reference model and its directed tests
--- a/model/aloe_lic_model.h
+++ b/model/aloe_lic_model.h
@@ -16,6 +16,8 @@
 #define ALOE_SCALE_ONE 64
 #define ALOE_SCALE_MIN (-512)
 #define ALOE_SCALE_MAX 511
+#define ALOE_OFFSET_MIN (-512)
+#define ALOE_OFFSET_MAX 511
 
 enum { ALOE_LUMA = 0, ALOE_CB = 1, ALOE_CR = 2 };
 
--- a/model/aloe_lic_model.c
+++ b/model/aloe_lic_model.c
@@ -335,6 +335,7 @@
     aloe_pair pair = { ALOE_SCALE_ONE, 0 };
     aloe_fit_sums local;
     int64_t magnitude;
+    int64_t offset;
     int shift;
 
     /* Accumulate sums */
@@ -367,8 +368,9 @@
             pair.scale = (int)aloe_divide_toward_zero(local.num * ALOE_SCALE_ONE, local.den);
     }
 
-    /* Solve offset */
-    pair.offset = (int)aloe_shift_right(local.sum_y - aloe_shift_right(pair.scale * local.sum_x, 6), shift);
+    /* Solve offset, clamped to the signed range of a sample */
+    offset = aloe_shift_right(local.sum_y - aloe_shift_right(pair.scale * local.sum_x, 6), shift);
+    pair.offset = (int)clamp64(offset, ALOE_OFFSET_MIN, ALOE_OFFSET_MAX);
     return pair;
 }
 
--- a/model/test_model.c
+++ b/model/test_model.c
@@ -177,6 +177,13 @@
     static const uint16_t negative_y[4] = { 225, 800, 635, 430 };
     static const uint16_t floor_x[4] = { 690, 650, 430, 740 };
     static const uint16_t floor_y[4] = { 375, 450, 165, 535 };
+    static const uint16_t dark_x[4] = { 0, 0, 0, 0 };
+    static const uint16_t bright_x[4] = { 1000, 1000, 1000, 1000 };
+    static const uint16_t top_y[4] = { 511, 511, 511, 511 };
+    static const uint16_t over_top_y[4] = { 512, 512, 512, 512 };
+    static const uint16_t bottom_y[4] = { 488, 488, 488, 488 };
+    static const uint16_t under_bottom_y[4] = { 487, 488, 488, 488 };
+    static const uint16_t full_y[4] = { 1023, 1023, 1023, 1023 };
     aloe_fit_sums sums;
     aloe_pair pair;
 
@@ -186,16 +193,16 @@
     /* Zero denominator, offset floor(-1099 / 4) */
     check_fit("flat", flat_x, flat_y, 4, 64, -275);
 
-    /* Clamp at both ends, 6400 and -6400 before the clamp */
-    check_fit("clamp high", narrow_x, rising_y, 4, 511, -3754);
-    check_fit("clamp low", narrow_x, falling_y, 4, -512, 4262);
-
-    /* Quotient exactly 512 clamps, exactly -512 does not */
-    check_fit("edge 512", edge_x, edge_up_y, 4, 511, -799);
-    check_fit("edge -512", edge_x, edge_down_y, 4, -512, 808);
+    /* Clamp at both ends, 6400 and -6400 before the clamp, offsets -3754 and 4262 before theirs */
+    check_fit("clamp high", narrow_x, rising_y, 4, 511, -512);
+    check_fit("clamp low", narrow_x, falling_y, 4, -512, 511);
+
+    /* Quotient exactly 512 clamps, exactly -512 does not, offsets -799 and 808 before their clamp */
+    check_fit("edge 512", edge_x, edge_up_y, 4, 511, -512);
+    check_fit("edge -512", edge_x, edge_down_y, 4, -512, 511);
 
-    /* -94400 * 64 / 788800 = -7.66 truncates to -7, and -7 * 1480 >> 6 = -162 */
-    check_fit("negative num", negative_x, negative_y, 4, -7, 563);
+    /* -94400 * 64 / 788800 = -7.66 truncates to -7, and -7 * 1480 >> 6 = -162, so the offset 563 clamps */
+    check_fit("negative num", negative_x, negative_y, 4, -7, 511);
     aloe_fit_samples(negative_x, negative_y, 4, 1, &sums);
     expect("negative num value", sums.num, -94400);
     expect("negative num den", sums.den, 788800);
@@ -203,6 +210,14 @@
     /* Scale 69, then floor(-1181 / 4) = -296 */
     check_fit("negative offset", floor_x, floor_y, 4, 69, -296);
 
+    /* Clamp the offset exactly at its bounds, with unit scale from a zero denominator */
+    check_fit("offset 511", dark_x, top_y, 4, 64, 511);
+    check_fit("offset 512", dark_x, over_top_y, 4, 64, 511);
+    check_fit("offset 1023", dark_x, full_y, 4, 64, 511);
+    check_fit("offset -512", bright_x, bottom_y, 4, 64, -512);
+    check_fit("offset -513", bright_x, under_bottom_y, 4, 64, -512);
+    check_fit("offset -1000", bright_x, dark_x, 4, 64, -512);
+
     /* Lic off and no samples give 64/0 */
     pair = aloe_fit_samples(ramp_x, flat_y, 4, 0, NULL);
     expect("lic off scale", pair.scale, 64);
