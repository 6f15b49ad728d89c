Case folder chosen by a plusarg in the testbench
--- a/tb/aloe_lic_tb.sv
+++ b/tb/aloe_lic_tb.sv
@@ -148,6 +148,7 @@
 
   string        test_name;
   string        case_name;
+  string        case_root = "tests/cases";
   logic [31:0]  seed = 1;
   logic [6:0]   input_gap = 0;
   int           nbr_rule = NBR_FREE;
@@ -649,7 +650,7 @@
     logic [31:0] win_sum;
     logic [31:0] pred_sum;
 
-    folder = {"tests/cases/", name, "/"};
+    folder = {case_root, "/", name, "/"};
     load_file({folder, "meta.hex"});
     $readmemh({folder, "meta.hex"}, meta);
     cmd_words      = meta[0];
@@ -1058,11 +1059,13 @@
     found = $value$plusargs("seed=%d", seed);
     configure();
     found = $value$plusargs("case=%s", case_name);
+    found = $value$plusargs("case_root=%s", case_root);
     found = $value$plusargs("blocks=%d", block_count);
     found = $value$plusargs("stall_percent=%d", stall_percent);
     found = $value$plusargs("fault_mv=%d", fault_mv);
     found = $value$plusargs("fault_pred_out=%d", fault_pred_out);
-    $display("test %0s, case %0s, seed %0d, clock period %0.3f ns", test_name, case_name, seed, period_ns);
+    $display("test %0s, case %0s from %0s, seed %0d, clock period %0.3f ns", test_name, case_name, case_root, seed,
+             period_ns);
 
     load_case(case_name);
     keep_blocks(block_count);
