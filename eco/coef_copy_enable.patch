Coefficient copy enable: load the copies only where the rounded coefficients change

diff -ru a/rtl/nleq_coef_copy.v b/rtl/nleq_coef_copy.v
--- a/rtl/nleq_coef_copy.v
+++ b/rtl/nleq_coef_copy.v
@@ -18,6 +18,7 @@
 
     wire                    copy_clock;
     wire [12*PARTS-1:0]     rounded;
+    wire                    changed;
     reg  [12*PARTS-1:0]     copy_q;
 
     // Round each 16-bit part half up to 12 bits and saturate
@@ -34,7 +35,11 @@
     endgenerate
 
     // Load as a data beat enters the window register, and on reset
-    nleq_clock_gate u_gate_copy (.clk(clk), .enable(load | ~rst_q), .test_enable(scan_en), .gated_clk(copy_clock));
+    // A beat loads the copy only where the rounded coefficients differ from it,
+    // since the update writes a coefficient in nearly every cycle but its top
+    // 12 bits change seldom, and a load of the same value changes nothing.
+    assign changed = |(rounded ^ copy_q);
+    nleq_clock_gate u_gate_copy (.clk(clk), .enable((load & changed) | ~rst_q), .test_enable(scan_en), .gated_clk(copy_clock));
 
     always @(posedge copy_clock) begin
         if (!rst_q) begin
