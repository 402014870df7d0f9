--- a/rtl/ahb_slave.sv
+++ b/rtl/ahb_slave.sv
@@ -52,7 +52,7 @@
 
   assign take = hsel && hready && htrans[1];
   assign register_page = haddr[11:7] == 5'd0;
-  assign mapped = haddr[12] || (register_page && (haddr[6] || haddr[5] || haddr[4:2] <= 3'd4));
+  assign mapped = haddr[12] || (register_page && (haddr[6] || haddr[5] || haddr[4:2] <= 3'd5));
   assign read_only = haddr[12:2] == ADDR_INFO[12:2] || haddr[12:2] == ADDR_STATUS[12:2];
   assign bad_transfer = hsize != 3'b010 || haddr[1:0] != 2'b00 || !mapped || (hwrite && read_only);
 
--- a/rtl/csr.sv
+++ b/rtl/csr.sv
@@ -36,7 +36,8 @@
   output logic [PHI_WINDOW_BITS-1:0] phi_window,
   output logic [ETA_WINDOW_BITS-1:0] eta_window,
   output logic [WEIGHT_BITS-1:0] phi_weight,
-  output logic [WEIGHT_BITS-1:0] eta_weight
+  output logic [WEIGHT_BITS-1:0] eta_weight,
+  output logic [LINKS-1:0] link_mask
 );
 
   localparam int COUNTER_BITS = 16;
@@ -83,6 +84,15 @@
     end
   end
 
+  // Link mask
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      link_mask <= '0;
+    end else if (register_write && !segments_page && !error_page && access_address[2:0] == ADDR_LINK_MASK[4:2]) begin
+      link_mask <= access_write_data[LINKS-1:0];
+    end
+  end
+
   // Events of one type over all links, as an adder tree
   logic [ERR_STATION:0][7:0][1:0] pair_sum;
   logic [ERR_STATION:0][3:0][2:0] quad_sum;
@@ -184,6 +194,9 @@
           register_data[0] = locked;
           register_data[1] = suppressing;
         end
+        ADDR_LINK_MASK[4:2]: begin
+          register_data[LINKS-1:0] = link_mask;
+        end
         default: begin
         end
       endcase
--- a/rtl/link_unpacker.sv
+++ b/rtl/link_unpacker.sv
@@ -3,6 +3,8 @@
 // header checks finish one cycle after the header word, before any segment can be
 // written, and the CRC word decides the commit in the cycle it sits in the input
 // register, so a commit just before a release is always seen by that release.
+// A start-of-frame word that finds the link masked opens no frame, so the rest of
+// that frame finds nothing open and is dropped.
 module link_unpacker
   import mpu_pkg::*;
 #(
@@ -13,6 +15,7 @@
   input  logic [15:0] link_data,
   input  logic link_valid,
   input  logic link_sof,
+  input  logic masked,
   input  logic [11:0] crossing,
   input  logic [3:0] sequence_number,
   input  logic [3:0] depth,
@@ -145,7 +148,7 @@
       segment_index <= 4'd0;
       word_index <= 2'd0;
     end else begin
-      header_pending <= header_word;
+      header_pending <= header_word && !masked;
       frame_open <= frame_active && !header_word && !crc_word;
       if (header_word) begin
         segment_index <= 4'd0;
--- a/rtl/mpu.sv
+++ b/rtl/mpu.sv
@@ -112,6 +112,7 @@
   logic [LINKS-1:0][3:0] commit_count;
   logic [LINKS-1:0][63:0] read_segment;
   logic [LINKS-1:0] read_valid;
+  logic [LINKS-1:0] link_mask;
 
   for (genvar link = 0; link < LINKS; link++) begin : links
     logic write_valid;
@@ -130,6 +131,7 @@
       .link_data(link_data[link*WORD_BITS +: WORD_BITS]),
       .link_valid(link_valid[link]),
       .link_sof(link_sof[link]),
+      .masked(link_mask[link]),
       .crossing(crossing),
       .sequence_number(sequence_number),
       .depth(depth),
@@ -370,7 +372,8 @@
     .phi_window(phi_window),
     .eta_window(eta_window),
     .phi_weight(phi_weight),
-    .eta_weight(eta_weight)
+    .eta_weight(eta_weight),
+    .link_mask(link_mask)
   );
 
 endmodule
--- a/rtl/mpu_pkg.sv
+++ b/rtl/mpu_pkg.sv
@@ -75,6 +75,7 @@
   localparam logic [12:0] ADDR_WINDOW = 13'h008;
   localparam logic [12:0] ADDR_WEIGHT = 13'h00C;
   localparam logic [12:0] ADDR_STATUS = 13'h010;
+  localparam logic [12:0] ADDR_LINK_MASK = 13'h014;
   localparam logic [12:0] ADDR_ERR_BASE = 13'h020;
   localparam logic [12:0] ADDR_SEGMENTS_BASE = 13'h040;
   localparam logic [12:0] ADDR_LUT_BASE = 13'h1000;
