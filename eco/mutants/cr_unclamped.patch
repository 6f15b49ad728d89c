Deliberate test bug: the Cr offset bypasses the clamp
--- a/rtl/fit_solve.sv
+++ b/rtl/fit_solve.sv
@@ -159,6 +159,7 @@
   // The registers keep the fit's full value, and every reader takes the clamped one.
   for (genvar component = 0; component < 3; component++) begin : g_clamp
     assign offset_clamped[component] =
+      (component == 2) ? offset[component] :
       ($signed(offset[component]) < -16'sd512) ? -16'sd512 :
       ($signed(offset[component]) >  16'sd511) ?  16'sd511 : offset[component];
   end
