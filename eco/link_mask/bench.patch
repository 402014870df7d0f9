--- a/tb/mpu_tb.sv
+++ b/tb/mpu_tb.sv
@@ -15,6 +15,10 @@
   localparam real HCLK_NS = 4.0;
   localparam real HCLK_FIRST_NS = 1.7;
 
+  // Crossing period and cancel-and-sort latency limit under load
+  localparam int CROSSING_CYCLES = 35;
+  localparam int LATENCY_LIMIT = 13;
+
   // Event kinds
   localparam int EV_BC0 = 1;
   localparam int EV_RESET_LOW = 2;
@@ -153,9 +157,12 @@
   int cycle;
   always @(posedge clk_core) cycle <= cycle + 1;
 
-  // Case files
+  // Case files. Release 1.2 maps LINK_MASK at 0x014, so its own run and the ahb run,
+  // which expects OKAY there, come from tests/cases/link_mask.
   function automatic string case_file(input string name);
-    return $sformatf("tests/cases/%s/%s.hex", test, name);
+    string folder;
+    folder = test == "link_mask" || test == "ahb" ? "tests/cases/link_mask" : "tests/cases";
+    return $sformatf("%s/%s/%s.hex", folder, test, name);
   endfunction
 
   initial begin
@@ -720,6 +727,9 @@
     if (prim_index < prim_count) fail($sformatf("%0d pulse records left unchecked", prim_count - prim_index));
     if (op_index < op_count) fail($sformatf("%0d accesses left unissued", op_count - op_index));
     if (figure_crossings > 0) begin
+      if (crossing_cycles_max != CROSSING_CYCLES || latency_max > LATENCY_LIMIT)
+        fail($sformatf("%0d cycles between crossings and %0d cycles of cancel-and-sort latency under load",
+                       crossing_cycles_max, latency_max));
       $display("FIGURE crossing_cycles %0d", crossing_cycles_max);
       $display("FIGURE segments_per_crossing %0d", segment_sum / figure_crossings);
       $display("FIGURE cancel_sort_latency_cycles %0d", latency_max);
