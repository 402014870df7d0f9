--- a/tb/mpu_tb.sv
+++ b/tb/mpu_tb.sv
@@ -27,6 +27,11 @@
   localparam int EV_IGNORE_END = 5;
   localparam int EV_TRAFFIC_BEGIN = 6;
   localparam int EV_TRAFFIC_END = 7;
+  localparam int EV_SCAN_HIGH = 8;
+  localparam int EV_SCAN_LOW = 9;
+
+  // ahb_hclk edges that sample the power-up fabric reset, unless a case gives its own
+  localparam int POWER_UP_EDGES = 3;
 
   // Access kinds and flags
   localparam int OP_READ = 0;
@@ -114,6 +119,7 @@
   logic [15:0] all_hypotheses;
   int figure_crossings;
   bit junk_data;
+  int power_up_edges;
 
   string test;
   real period_ns = 0.0;
@@ -157,11 +163,13 @@
   int cycle;
   always @(posedge clk_core) cycle <= cycle + 1;
 
-  // Case files. Release 1.2 maps LINK_MASK at 0x014, so its own run and the ahb run,
-  // which expects OKAY there, come from tests/cases/link_mask.
+  // Case files. Release 2.2 keeps the configuration through a core reset, clears it at a
+  // fabric reset and reads revision 1 in INFO. The runs whose results change with that,
+  // and its own run, come from tests/cases/config_keep.
   function automatic string case_file(input string name);
     string folder;
-    folder = test == "link_mask" || test == "ahb" ? "tests/cases/link_mask" : "tests/cases";
+    folder = test == "core_reset" || test == "fabric_reset" || test == "ahb" || test == "reset_race"
+             || test == "link_mask" || test == "config_keep" ? "tests/cases/config_keep" : "tests/cases";
     return $sformatf("%s/%s/%s.hex", folder, test, name);
   endfunction
 
@@ -182,6 +190,7 @@
     all_hypotheses = meta[7][15:0];
     figure_crossings = meta[8];
     junk_data = meta[9][0];
+    power_up_edges = meta[10] == 0 ? POWER_UP_EDGES : int'(meta[10]);
     if (end_cycle == 0) $fatal(1, "no case files for test %s", test);
     if (frame_count > MAX_FRAMES || word_count > MAX_WORDS || event_count > MAX_EVENTS || op_count > MAX_OPS
         || prim_count > MAX_PRIMS || expect_count > MAX_AHB)
@@ -266,6 +275,8 @@
           traffic_end = now;
           traffic_end_ns = $realtime;
         end
+        EV_SCAN_HIGH: scan_mode = 1'b1;
+        EV_SCAN_LOW: scan_mode = 1'b0;
         default: fail($sformatf("case error: unknown event %h", events[event_index]));
       endcase
       event_index++;
@@ -645,8 +656,12 @@
       return;
     end
 
+    // The case times the configuration reset from the cycle in which the fabric reset starts
     if (op_kind(op_index) == OP_FABRIC_RESET) begin
       if (now < op_start(op_index)) return;
+      if (now != op_start(op_index))
+        fail($sformatf("case error: fabric reset %0d starts in cycle %0d, not in cycle %0d as scheduled", op_index,
+                       now, op_start(op_index)));
       if (address_valid || data_valid) begin
         int cut;
         cut = address_valid ? address_op : data_op;
@@ -708,7 +723,8 @@
     in_fabric_reset = 1'b0;
     fabric_reset_edges = 0;
     master_done = 1'b0;
-    repeat (3) @(posedge ahb_hclk);
+    @(posedge ahb_hclk);
+    repeat (power_up_edges - 1) @(posedge ahb_hclk);
     @(negedge ahb_hclk);
     ahb_hresetn = 1'b1;
     forever begin
