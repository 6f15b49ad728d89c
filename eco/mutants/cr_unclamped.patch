Deliberate test bug: the Cr offset bypasses the clamp
--- a/rtl/fit_solve.sv
+++ b/rtl/fit_solve.sv
@@ -155,7 +155,7 @@
     if (divide_done)
       scale[divide_component] <= divide_scale;
     if (offset_valid[1])
-      offset[offset_component[1]] <= offset_clamped;
+      offset[offset_component[1]] <= (offset_component[1] == 2'd2) ? offset_full : offset_clamped;
   end
 
 endmodule
