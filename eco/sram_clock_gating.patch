SRAM clock gating: a gate on each macro clock pin

diff -ru a/rtl/nleq_context_ram.v b/rtl/nleq_context_ram.v
--- a/rtl/nleq_context_ram.v
+++ b/rtl/nleq_context_ram.v
@@ -14,8 +14,18 @@
   wire macro_enable = chip_enable & ~scan_en;
   wire [63:0] macro_data;
 
-  fakeram_256x64 u_macro (
+  // Clock the macro only at its accesses
+  wire macro_clk;
+
+  nleq_clock_gate u_macro_gate (
     .clk(clk),
+    .enable(macro_enable),
+    .test_enable(scan_en),
+    .gated_clk(macro_clk)
+  );
+
+  fakeram_256x64 u_macro (
+    .clk(macro_clk),
     .ce_in(macro_enable),
     .we_in(write_enable),
     .addr_in(address),
diff -ru a/rtl/nleq_history_ram.v b/rtl/nleq_history_ram.v
--- a/rtl/nleq_history_ram.v
+++ b/rtl/nleq_history_ram.v
@@ -16,13 +16,31 @@
   wire macro_read = read_enable & ~scan_en;
   wire [63:0] macro_data;
 
+  // Clock each port only at its accesses
+  wire write_clk;
+  wire read_clk;
+
+  nleq_clock_gate u_write_gate (
+    .clk(clk),
+    .enable(macro_write),
+    .test_enable(scan_en),
+    .gated_clk(write_clk)
+  );
+
+  nleq_clock_gate u_read_gate (
+    .clk(clk),
+    .enable(macro_read),
+    .test_enable(scan_en),
+    .gated_clk(read_clk)
+  );
+
   fakeregfile_64x64 u_macro (
-    .wclk(clk),
+    .wclk(write_clk),
     .wen_in(macro_write),
     .waddr_in(write_address),
     .wdata_in({4'b0000, write_data}),
     .wmask_in({64{1'b1}}),
-    .rclk(clk),
+    .rclk(read_clk),
     .ren_in(macro_read),
     .raddr_in(read_address),
     .rdata_out(macro_data)
