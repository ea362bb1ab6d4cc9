deliberate test bug: STATUS bit 2 reads 0 again, as in release 2.0, so an
ignored USERS write is not reported

--- a/build/eco3/src/rtl/mmse_ring_registers.sv
+++ b/build/eco3/src/rtl/mmse_ring_registers.sv
@@ -100,7 +100,7 @@
     case (access_addr)
       ADDR_USERS: read_data = {4'd0, users};
       ADDR_SCALE: read_data = {3'd0, scale};
-      ADDR_STATUS: read_data = {5'd0, rejected, errors, status_loaded};
+      ADDR_STATUS: read_data = {5'd0, 1'b0, errors, status_loaded};
       ADDR_SUBBANDS_LO: read_data = status_subbands[7:0];
       ADDR_SUBBANDS_HI: read_data = subbands_high;
       ADDR_FRAME_ERRORS: read_data = status_frame_errors;
