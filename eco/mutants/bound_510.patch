Deliberate test bug: the upper offset bound lowered to 510
--- a/rtl/fit_solve.sv
+++ b/rtl/fit_solve.sv
@@ -147,7 +147,7 @@
   assign offset_full = 16'(offset_difference >>> offset_log);
 
   // Clamp to the signed range of a 10-bit sample
-  assign offset_clamped = (offset_full < -16'sd512) ? -16'sd512 : (offset_full > 16'sd511) ? 16'sd511 : offset_full;
+  assign offset_clamped = (offset_full < -16'sd512) ? -16'sd512 : (offset_full > 16'sd510) ? 16'sd510 : offset_full;
 
   always_ff @(posedge gated_clk) begin
     offset_component[0] <= divide_component;
