Deliberate test bug: the upper offset bound lowered to 510
--- a/rtl/fit_solve.sv
+++ b/rtl/fit_solve.sv
@@ -160,7 +160,7 @@
   for (genvar component = 0; component < 3; component++) begin : g_clamp
     assign offset_clamped[component] =
       ($signed(offset[component]) < -16'sd512) ? -16'sd512 :
-      ($signed(offset[component]) >  16'sd511) ?  16'sd511 : offset[component];
+      ($signed(offset[component]) >  16'sd510) ?  16'sd510 : offset[component];
   end
 
 endmodule
