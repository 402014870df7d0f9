--- a/rtl/csr.sv
+++ b/rtl/csr.sv
@@ -10,6 +10,7 @@
 (
   input  logic clk,
   input  logic reset,
+  input  logic config_reset,
 
   input  logic access_request,
   input  logic access_write,
@@ -57,9 +58,9 @@
   assign error_page = !access_address[4] && access_address[3];
   assign station = access_address[9:8];
 
-  // Configuration registers
+  // Configuration registers, kept through a core reset
   always_ff @(posedge clk) begin
-    if (reset) begin
+    if (config_reset) begin
       depth_setting <= DEPTH_RESET;
       phi_window <= PHI_WINDOW_RESET;
       eta_window <= ETA_WINDOW_RESET;
@@ -84,9 +85,9 @@
     end
   end
 
-  // Link mask
+  // Link mask, kept through a core reset
   always_ff @(posedge clk) begin
-    if (reset) begin
+    if (config_reset) begin
       link_mask <= '0;
     end else if (register_write && !segments_page && !error_page && access_address[2:0] == ADDR_LINK_MASK[4:2]) begin
       link_mask <= access_write_data[LINKS-1:0];
@@ -178,6 +179,7 @@
         ADDR_INFO[4:2]: begin
           register_data[7:0] = 8'(BEST_N);
           register_data[15:8] = 8'(LINKS);
+          register_data[23:16] = REVISION;
         end
         ADDR_DEPTH[4:2]: begin
           register_data[3:0] = depth_setting;
--- a/rtl/mpu.sv
+++ b/rtl/mpu.sv
@@ -62,6 +62,16 @@
   // The fabric reset is released synchronously by the bus, so it needs no synchronizer
   assign fabric_reset = !ahb_hresetn;
 
+  // The configuration registers follow the fabric reset alone, synchronized to the core clock
+  logic config_reset;
+
+  reset_sync config_reset_sync (
+    .clk(clk_core),
+    .reset_n_in(ahb_hresetn),
+    .scan_mode(scan_mode),
+    .reset(config_reset)
+  );
+
   reset_flag core_reset_flag (
     .clk(ahb_hclk),
     .reset_n_in(rst_core_n),
@@ -352,6 +362,7 @@
   csr registers (
     .clk(clk_core),
     .reset(core_reset),
+    .config_reset(config_reset),
     .access_request(access_request),
     .access_write(access_write),
     .access_address(access_address),
--- a/rtl/mpu_pkg.sv
+++ b/rtl/mpu_pkg.sv
@@ -91,6 +91,9 @@
   localparam int ERR_BC0 = 7;
   localparam int ERR_TYPES = 8;
 
+  // Revision code in INFO bits 23:16, raised by each metal change
+  localparam logic [7:0] REVISION = 8'd1;
+
   // Reset values
   localparam logic [3:0] DEPTH_RESET = 4'd2;
   localparam logic [5:0] PHI_WINDOW_RESET = 6'd16;
