Offset clamp in the fit solver
--- a/rtl/fit_solve.sv
+++ b/rtl/fit_solve.sv
@@ -140,18 +140,22 @@
   logic [2:0]         offset_log;
   logic signed [21:0] offset_difference;
   logic signed [15:0] offset_full;
+  logic signed [15:0] offset_clamped;
 
   assign offset_log = (offset_component[1] == 2'd0) ? luma_log : luma_log - 3'd1;
   assign offset_difference = 22'($signed({1'b0, sum_y[offset_component[1]]})) - 22'(offset_product >>> 6);
   assign offset_full = 16'(offset_difference >>> offset_log);
 
+  // Clamp to the signed range of a 10-bit sample
+  assign offset_clamped = (offset_full < -16'sd512) ? -16'sd512 : (offset_full > 16'sd511) ? 16'sd511 : offset_full;
+
   always_ff @(posedge gated_clk) begin
     offset_component[0] <= divide_component;
     offset_component[1] <= offset_component[0];
     if (divide_done)
       scale[divide_component] <= divide_scale;
     if (offset_valid[1])
-      offset[offset_component[1]] <= offset_full;
+      offset[offset_component[1]] <= offset_clamped;
   end
 
 endmodule
