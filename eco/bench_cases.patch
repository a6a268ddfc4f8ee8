Testbench: read the cases from +cases=DIR, for a part whose expected outputs differ

diff -ru a/tb/nleq_tb.sv b/tb/nleq_tb.sv
--- a/tb/nleq_tb.sv
+++ b/tb/nleq_tb.sv
@@ -44,6 +44,7 @@
   logic [55:0] expected [0:DEPTH-1];
 
   string test_name = "";
+  string cases_dir = "tests/cases";
   real period_ns = 0.888;
   int case_length = 0;
   int watchdog_cycles = 0;
@@ -463,6 +464,7 @@
       error = $sformatf("ERROR: +period_ns=%f is not a usable clock period", period_ns);
       return;
     end
+    void'($value$plusargs("cases=%s", cases_dir));
     $display("test %s, clock period %0.3f ns", test_name, period_ns);
 
     // Zero the arrays before loading
@@ -470,8 +472,8 @@
       stimulus[i] = '0;
       expected[i] = '0;
     end
-    stimulus_path = {"tests/cases/", test_name, ".stim"};
-    expected_path = {"tests/cases/", test_name, ".expect"};
+    stimulus_path = {cases_dir, "/", test_name, ".stim"};
+    expected_path = {cases_dir, "/", test_name, ".expect"};
     file = $fopen(stimulus_path, "r");
     if (file == 0) begin
       error = $sformatf("ERROR: cannot open %s", stimulus_path);
