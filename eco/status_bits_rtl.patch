diff -ruN a/rtl/mmse_ring_registers.sv b/rtl/mmse_ring_registers.sv
--- a/rtl/mmse_ring_registers.sv
+++ b/rtl/mmse_ring_registers.sv
@@ -2,7 +2,8 @@
 // read view of the status snapshot that the core sends. A read of SUBBANDS_LO
 // also takes the high byte of the same snapshot, and SUBBANDS_HI returns that
 // byte, so the pair is consistent even when a new snapshot arrives between
-// the two reads.
+// the two reads. STATUS adds a summary of the four error counters and a
+// sticky flag for USERS writes that were ignored.
 module mmse_ring_registers (
   input  logic        clk,
   input  logic        rst,
@@ -36,12 +37,17 @@
   localparam logic [6:0] ADDR_RANGE_ERRORS = 7'h08;
 
   logic       users_write;
+  logic       users_rejected;
   logic       scale_write;
   logic       subbands_low_read;
   logic [7:0] subbands_high;
+  logic       status_read;
+  logic       errors;
+  logic       rejected;
 
   // Writes, a user count outside 1 to 8 left out
   assign users_write = access_write & (access_addr == ADDR_USERS) & (access_wdata != 8'd0) & (access_wdata <= 8'd8);
+  assign users_rejected = access_write & (access_addr == ADDR_USERS) & ((access_wdata == 8'd0) | (access_wdata > 8'd8));
   assign scale_write = access_write & (access_addr == ADDR_SCALE);
   assign changed = users_write | scale_write;
 
@@ -72,12 +78,29 @@
     end
   end
 
+  // Error summary from the ring's copy of the counters
+  assign errors = (status_frame_errors != 8'd0) | (status_header_errors != 8'd0) | (status_pivot_errors != 8'd0) | (status_range_errors != 8'd0);
+
+  // Rejected USERS writes, kept until this node carries out a read of STATUS
+  // The read returns the flag from before its clear.
+  assign status_read = access_read & (access_addr == ADDR_STATUS);
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      rejected <= 1'b0;
+    end else if (status_read) begin
+      rejected <= 1'b0;
+    end else if (users_rejected) begin
+      rejected <= 1'b1;
+    end
+  end
+
   // Reads
   always_comb begin
     case (access_addr)
       ADDR_USERS: read_data = {4'd0, users};
       ADDR_SCALE: read_data = {3'd0, scale};
-      ADDR_STATUS: read_data = {7'd0, status_loaded};
+      ADDR_STATUS: read_data = {5'd0, rejected, errors, status_loaded};
       ADDR_SUBBANDS_LO: read_data = status_subbands[7:0];
       ADDR_SUBBANDS_HI: read_data = subbands_high;
       ADDR_FRAME_ERRORS: read_data = status_frame_errors;
