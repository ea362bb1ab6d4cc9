// Top-level testbench, run core_reset, from a power-up state in which the ring
// domain holds a transfer and a status snapshot that it never made
module power_up_tb;
  timeunit 1ns;
  timeprecision 1ps;

  mmse_precoder_tb bench ();

  // Power-up values
  // The ring's reset synchronizer starts at 0, so these stand until its third
  // edge, after the core reset has already ended. Every other flop starts at 0.
  initial begin
    bench.dut.u_ring.u_config.request = 1'b1;
    bench.dut.u_ring.u_config.hold_marked = 1'b1;
    bench.dut.u_ring.u_config.hold_users = 4'd3;
    bench.dut.u_ring.u_config.hold_scale = 5'd0;
    bench.dut.u_ring.u_status.request = 1'b1;
    bench.dut.u_ring.u_status.u_ack_sync.stage1 = 1'b1;
    bench.dut.u_ring.u_status.ack = 1'b1;
    bench.dut.u_ring.u_status.u_request_sync.stage1 = 1'b1;
    bench.dut.u_ring.u_status.u_request_sync.stage2 = 1'b1;
    bench.dut.u_ring.u_status.hold[48] = 1'b1;
  end

endmodule
