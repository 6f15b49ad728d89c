Offset clamp where the fit's offset is read
--- a/rtl/fit.sv
+++ b/rtl/fit.sv
@@ -332,7 +332,7 @@
     .sum_xx     (sum_xx),
     .final_sums (final_sums),
     .scale      (solve_scale),
-    .offset     (solve_offset),
+    .offset_clamped (solve_offset),
     .solved     (solved)
   );
 
--- a/rtl/fit_solve.sv
+++ b/rtl/fit_solve.sv
@@ -15,7 +15,7 @@
   input  logic [2:0]         final_sums,
 
   output logic [2:0][9:0]    scale,
-  output logic [2:0][15:0]   offset,
+  output logic [2:0][15:0]   offset_clamped,
   output logic               solved
 );
 
@@ -140,6 +140,7 @@
   logic [2:0]         offset_log;
   logic signed [21:0] offset_difference;
   logic signed [15:0] offset_full;
+  logic [2:0][15:0]   offset;
 
   assign offset_log = (offset_component[1] == 2'd0) ? luma_log : luma_log - 3'd1;
   assign offset_difference = 22'($signed({1'b0, sum_y[offset_component[1]]})) - 22'(offset_product >>> 6);
@@ -154,4 +155,12 @@
       offset[offset_component[1]] <= offset_full;
   end
 
+  // Clamp to the signed range of a 10-bit sample where the offset is read
+  // The registers keep the fit's full value, and every reader takes the clamped one.
+  for (genvar component = 0; component < 3; component++) begin : g_clamp
+    assign offset_clamped[component] =
+      ($signed(offset[component]) < -16'sd512) ? -16'sd512 :
+      ($signed(offset[component]) >  16'sd511) ?  16'sd511 : offset[component];
+  end
+
 endmodule
