Context count: a top parameter, and a 128-context part on register files

diff --git a/design.json b/design.json
index 099d841..67fa8c5 100644
--- a/design.json
+++ b/design.json
@@ -16,6 +16,7 @@
     "rtl/nleq_combiner.v",
     "rtl/nleq_slicer.v",
     "rtl/nleq_context_ram.v",
+    "rtl/nleq_context_rf.v",
     "rtl/nleq_context_bank.v",
     "rtl/nleq_update.v",
     "rtl/nleq_output.v",
diff --git a/rtl/nleq.v b/rtl/nleq.v
index 80dbf5b..c06d05f 100644
--- a/rtl/nleq.v
+++ b/rtl/nleq.v
@@ -1,7 +1,9 @@
 // Nonlinear channel equalizer
 
 module nleq #(
-  parameter WINDOW = 2
+  parameter WINDOW = 2,
+  // Dwell contexts: 256 on SRAMs, or 128 on register files in the derivative
+  parameter CONTEXTS = 256
 ) (
   input  wire        clk,
   input  wire        rst_n,
@@ -53,7 +55,8 @@ module nleq #(
   wire [34:0] config_payload_p;
 
   nleq_input_parser #(
-    .WINDOW(WINDOW)
+    .WINDOW(WINDOW),
+    .CONTEXTS(CONTEXTS)
   ) u_input_parser (
     .clk(clk),
     .rst_n(rst_n),
@@ -381,7 +384,8 @@ module nleq #(
   wire [COEF_BITS-1:0] restore_set;
 
   nleq_context_bank #(
-    .WINDOW(WINDOW)
+    .WINDOW(WINDOW),
+    .CONTEXTS(CONTEXTS)
   ) u_context_bank (
     .clk(clk),
     .rst_n(rst_n),
@@ -441,7 +445,8 @@ module nleq #(
 
   // Readback and output register
   nleq_output #(
-    .WINDOW(WINDOW)
+    .WINDOW(WINDOW),
+    .CONTEXTS(CONTEXTS)
   ) u_output (
     .clk(clk),
     .rst_n(rst_n),
diff --git a/rtl/nleq_context_bank.v b/rtl/nleq_context_bank.v
index 86176a6..937f1d6 100644
--- a/rtl/nleq_context_bank.v
+++ b/rtl/nleq_context_bank.v
@@ -1,7 +1,8 @@
 // Context bank
 
 module nleq_context_bank #(
-  parameter WINDOW = 2
+  parameter WINDOW = 2,
+  parameter CONTEXTS = 256
 ) (
   input  wire                    clk,
   input  wire                    rst_n,
@@ -24,27 +25,46 @@ module nleq_context_bank #(
 );
 
   localparam COEF_BITS = 32 * 3 * WINDOW;
-  localparam GROUPS = 16;
+  localparam GROUPS = CONTEXTS / 16;
+  localparam integer LAST_CONTEXT = CONTEXTS - 1;
+  localparam [7:0] CONTEXT_MASK = LAST_CONTEXT[7:0];
 
-  // Share one port between the restore read and the save write. Switch words closer
-  // than seven cycles are dropped at P, so the two never meet.
-  wire        chip_enable = read_request_p | switch_b6;
-  wire [7:0]  address = switch_b6 ? active : read_context_p;
   wire [191:0] save_word = {{(192-COEF_BITS){1'b0}}, coef};
   wire [191:0] read_word;
 
   genvar ram;
   generate
     for (ram = 0; ram < 3; ram = ram + 1) begin : g_ram
-      nleq_context_ram u_ram (
-        .clk(clk),
-        .scan_en(scan_en),
-        .chip_enable(chip_enable),
-        .write_enable(switch_b6),
-        .address(address),
-        .write_data(save_word[64*ram+63:64*ram]),
-        .read_data(read_word[64*ram+63:64*ram])
-      );
+      if (CONTEXTS == 128) begin : g_rf
+        // Read the new context on the read port and save the old one on the
+        // write port, each port clocked only at its accesses
+        nleq_context_rf u_ram (
+          .clk(clk),
+          .scan_en(scan_en),
+          .read_enable(read_request_p),
+          .read_address(read_context_p[6:0]),
+          .write_enable(switch_b6),
+          .write_address(active[6:0]),
+          .write_data(save_word[64*ram+63:64*ram]),
+          .read_data(read_word[64*ram+63:64*ram])
+        );
+      end
+      else begin : g_sram
+        // Share one port between the restore read and the save write. Switch words
+        // closer than seven cycles are dropped at P, so the two never meet.
+        wire       chip_enable = read_request_p | switch_b6;
+        wire [7:0] address = switch_b6 ? active : read_context_p;
+
+        nleq_context_ram u_ram (
+          .clk(clk),
+          .scan_en(scan_en),
+          .chip_enable(chip_enable),
+          .write_enable(switch_b6),
+          .address(address),
+          .write_data(save_word[64*ram+63:64*ram]),
+          .read_data(read_word[64*ram+63:64*ram])
+        );
+      end
     end
   endgenerate
 
@@ -55,7 +75,7 @@ module nleq_context_bank #(
   end
 
   // Set written flags, one gated group per sixteen contexts
-  wire [255:0] written;
+  wire [CONTEXTS-1:0] written;
 
   genvar group;
   generate
@@ -84,7 +104,7 @@ module nleq_context_bank #(
     end
   endgenerate
 
-  assign written_active = written[active];
+  assign written_active = written[active[$clog2(CONTEXTS)-1:0]];
 
   // Switch the active context
   wire active_clk;
@@ -101,13 +121,13 @@ module nleq_context_bank #(
       active <= 8'd0;
     end
     else begin
-      active <= switch_context_b6;
+      active <= switch_context_b6 & CONTEXT_MASK;
     end
   end
 
   // Restore the saved set, or the identity set for a context never saved
   wire [COEF_BITS-1:0] identity_set = {{(COEF_BITS-16){1'b0}}, 16'd16384};
-  wire                 target_written = written[switch_context_b6];
+  wire                 target_written = written[switch_context_b6[$clog2(CONTEXTS)-1:0]];
 
   assign restore = switch_b6 & (switch_context_b6 != active);
   assign restore_set = target_written ? read_word[COEF_BITS-1:0] : identity_set;
diff --git a/rtl/nleq_context_rf.v b/rtl/nleq_context_rf.v
new file mode 100644
index 0000000..db7a46a
--- /dev/null
+++ b/rtl/nleq_context_rf.v
@@ -0,0 +1,70 @@
+// Context register-file wrapper, for a part of 128 contexts
+
+module nleq_context_rf (
+  input  wire        clk,
+  input  wire        scan_en,
+  input  wire        read_enable,
+  input  wire [6:0]  read_address,
+  input  wire        write_enable,
+  input  wire [6:0]  write_address,
+  input  wire [63:0] write_data,
+  output reg  [63:0] read_data
+);
+
+  // Keep both ports idle during scan shift
+  wire macro_write = write_enable & ~scan_en;
+  wire macro_read = read_enable & ~scan_en;
+  wire [63:0] macro_data;
+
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
+  fakeregfile_128x64 u_macro (
+    .wclk(write_clk),
+    .wen_in(macro_write),
+    .waddr_in(write_address),
+    .wdata_in(write_data),
+    .wmask_in({64{1'b1}}),
+    .rclk(read_clk),
+    .ren_in(macro_read),
+    .raddr_in(read_address),
+    .rdata_out(macro_data)
+  );
+
+  // Note a read for the output register
+  reg read_done;
+
+  always @(posedge clk) begin
+    read_done <= macro_read;
+  end
+
+  // Hold read data until the next read
+  wire output_clk;
+
+  nleq_clock_gate u_output_gate (
+    .clk(clk),
+    .enable(read_done),
+    .test_enable(scan_en),
+    .gated_clk(output_clk)
+  );
+
+  always @(posedge output_clk) begin
+    read_data <= macro_data;
+  end
+
+endmodule
diff --git a/rtl/nleq_input_parser.v b/rtl/nleq_input_parser.v
index 824d053..c315e1d 100644
--- a/rtl/nleq_input_parser.v
+++ b/rtl/nleq_input_parser.v
@@ -1,7 +1,8 @@
 // Input register and parser
 
 module nleq_input_parser #(
-  parameter WINDOW = 2
+  parameter WINDOW = 2,
+  parameter CONTEXTS = 256
 ) (
   input  wire        clk,
   input  wire        rst_n,
@@ -80,13 +81,24 @@ module nleq_input_parser #(
   wire       indexed_kind = (kind_in == KIND_LOAD) | (kind_in == KIND_READBACK);
   wire       index_bad = indexed_kind & (index_in >= COEFS);
   wire       ring_bad = (kind_in == KIND_RING) & (ring_in == 2'd3);
-  wire       packet_bad = kind_unknown | index_bad | ring_bad;
+  wire       context_bad;
+  wire       packet_bad = kind_unknown | index_bad | ring_bad | context_bad;
   wire [3:0] kind_checked = packet_bad ? 4'd0 : kind_in;
 
+  // A switch to a context of 128 or more is bad where the part has 128 contexts
+  generate
+    if (CONTEXTS == 128) begin : g_context_check
+      assign context_bad = (kind_in == KIND_SWITCH) & lane0_in[7];
+    end
+    else begin : g_context_any
+      assign context_bad = 1'b0;
+    end
+  endgenerate
+
   // Space context switches. The counter holds the cycles since the last accepted switch
   // word, so a switch closer than the spacing is dropped before it reads the SRAMs.
   reg  [2:0] switch_age;
-  wire       switch_in = valid_in & config_in & (kind_in == KIND_SWITCH);
+  wire       switch_in = valid_in & config_in & (kind_in == KIND_SWITCH) & ~context_bad;
   wire       switch_accept = switch_in & (switch_age == SWITCH_SPACING);
 
   always @(posedge clk) begin
diff --git a/rtl/nleq_output.v b/rtl/nleq_output.v
index c577b2a..bb389ca 100644
--- a/rtl/nleq_output.v
+++ b/rtl/nleq_output.v
@@ -1,7 +1,8 @@
 // Readback pipeline and output register
 
 module nleq_output #(
-  parameter WINDOW = 2
+  parameter WINDOW = 2,
+  parameter CONTEXTS = 256
 ) (
   input  wire                    clk,
   input  wire                    rst_n,
@@ -38,12 +39,13 @@ module nleq_output #(
 );
 
   localparam [1:0] WINDOW_FIELD = WINDOW;
+  localparam       CONTEXTS_128 = (CONTEXTS == 128) ? 1'b1 : 1'b0;
 
   // Sample the readback value as the word enters W
   wire        readback_b6 = coef_readback_b6 | status_readback_b6;
   wire [255:0] coef_padded = {{(256-32*3*WINDOW){1'b0}}, coef};
   wire [31:0]  coef_value = coef_padded[32*readback_index_b6 +: 32];
-  wire [31:0] status_value = {13'd0, clipped_previous, clipped, WINDOW_FIELD, bad_packet,
+  wire [31:0] status_value = {12'd0, CONTEXTS_128, clipped_previous, clipped, WINDOW_FIELD, bad_packet,
                               switch_dropped, written_active, frozen, k, active};
   wire [43:0] sample = status_readback_b6 ?
                        {1'b1, 8'd0, 3'd0, status_value} :
