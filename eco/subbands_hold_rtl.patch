--- a/rtl/mmse_ring.sv
+++ b/rtl/mmse_ring.sv
@@ -26,6 +26,7 @@
   localparam int STATUS_BITS = 49;
 
   logic                   access_write;
+  logic                   access_read;
   logic [6:0]             access_addr;
   logic [7:0]             access_wdata;
   logic [7:0]             read_data;
@@ -46,6 +47,7 @@
     .out_data     (ring_out_data),
     .out_frame    (ring_out_frame),
     .access_write (access_write),
+    .access_read  (access_read),
     .access_addr  (access_addr),
     .access_wdata (access_wdata),
     .read_data    (read_data)
@@ -56,6 +58,7 @@
     .clk                  (ring_clk),
     .rst                  (ring_rst),
     .access_write         (access_write),
+    .access_read          (access_read),
     .access_addr          (access_addr),
     .access_wdata         (access_wdata),
     .read_data            (read_data),
--- a/rtl/mmse_ring_node.sv
+++ b/rtl/mmse_ring_node.sv
@@ -13,6 +13,7 @@
   output logic       out_frame,
 
   output logic       access_write,
+  output logic       access_read,
   output logic [6:0] access_addr,
   output logic [7:0] access_wdata,
   input  logic [7:0] read_data
@@ -27,7 +28,6 @@
   logic       addressed;
   logic       command_write;
   logic [6:0] command_addr;
-  logic       read_byte;
   logic [7:0] forward_data;
 
   // Input stage
@@ -74,12 +74,12 @@
   assign access_write = (position == 2'd2) & addressed & command_write;
   assign access_addr = command_addr;
   assign access_wdata = byte_data;
-  assign read_byte = (position == 2'd2) & addressed & ~command_write;
+  assign access_read = (position == 2'd2) & addressed & ~command_write;
 
   always_comb begin
     if (position == 2'd0) begin
       forward_data = byte_data - 8'd1;
-    end else if (read_byte) begin
+    end else if (access_read) begin
       forward_data = read_data;
     end else begin
       forward_data = byte_data;
--- a/rtl/mmse_ring_registers.sv
+++ b/rtl/mmse_ring_registers.sv
@@ -1,10 +1,14 @@
 // Registers of the ring node: USERS and SCALE, which the node owns, and the
-// read view of the status snapshot that the core sends.
+// read view of the status snapshot that the core sends. A read of SUBBANDS_LO
+// also takes the high byte of the same snapshot, and SUBBANDS_HI returns that
+// byte, so the pair is consistent even when a new snapshot arrives between
+// the two reads.
 module mmse_ring_registers (
   input  logic        clk,
   input  logic        rst,
 
   input  logic        access_write,
+  input  logic        access_read,
   input  logic [6:0]  access_addr,
   input  logic [7:0]  access_wdata,
   output logic [7:0]  read_data,
@@ -31,8 +35,10 @@
   localparam logic [6:0] ADDR_PIVOT_ERRORS = 7'h07;
   localparam logic [6:0] ADDR_RANGE_ERRORS = 7'h08;
 
-  logic users_write;
-  logic scale_write;
+  logic       users_write;
+  logic       scale_write;
+  logic       subbands_low_read;
+  logic [7:0] subbands_high;
 
   // Writes, a user count outside 1 to 8 left out
   assign users_write = access_write & (access_addr == ADDR_USERS) & (access_wdata != 8'd0) & (access_wdata <= 8'd8);
@@ -55,6 +61,17 @@
     end
   end
 
+  // High byte of SUBBANDS, held at the read of the low byte
+  assign subbands_low_read = access_read & (access_addr == ADDR_SUBBANDS_LO);
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      subbands_high <= 8'd0;
+    end else if (subbands_low_read) begin
+      subbands_high <= status_subbands[15:8];
+    end
+  end
+
   // Reads
   always_comb begin
     case (access_addr)
@@ -62,7 +79,7 @@
       ADDR_SCALE: read_data = {3'd0, scale};
       ADDR_STATUS: read_data = {7'd0, status_loaded};
       ADDR_SUBBANDS_LO: read_data = status_subbands[7:0];
-      ADDR_SUBBANDS_HI: read_data = status_subbands[15:8];
+      ADDR_SUBBANDS_HI: read_data = subbands_high;
       ADDR_FRAME_ERRORS: read_data = status_frame_errors;
       ADDR_HEADER_ERRORS: read_data = status_header_errors;
       ADDR_PIVOT_ERRORS: read_data = status_pivot_errors;
