// Four-state reset check: with every input at a known value and both resets
// low from power-up, no control output may be unknown once its domain's reset
// has acted. The core reset ends after five core cycles, before the ring
// clock's first edge, with both input streams offering beats, and the ring
// reset after eight ring cycles. The test uses a reduction XOR against 1'bx
// because Icarus 13's $isunknown reports a concatenation of known bits as
// unknown.
`timescale 1ns/1ps
module reset_xcheck_tb;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [63:0] zero64 = '0;
  logic ring_running = 1'b0;
  logic [127:0] prec_data;
  logic [5:0] prec_exponent;
  logic [7:0] ring_out_data;
  logic [7:0] scan_out;
  logic srs_ready;
  logic csi_ready;
  logic prec_valid;
  logic prec_last;
  logic ring_out_frame;
  integer cycle;
  integer unknown;

  always #0.4445 core_clk = ~core_clk;

  // First ring edge 10.4 ns after power-up
  initial begin
    #5.4;
    ring_running = 1'b1;
  end

  always #5.0 if (ring_running) ring_clk = ~ring_clk;

  mmse_precoder dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .srs_valid      (1'b1),
    .srs_ready      (srs_ready),
    .srs_data       (zero64),
    .srs_last       (1'b0),
    .csi_valid      (1'b1),
    .csi_ready      (csi_ready),
    .csi_data       (zero64),
    .csi_last       (1'b0),
    .prec_valid     (prec_valid),
    .prec_ready     (1'b1),
    .prec_data      (prec_data),
    .prec_exponent  (prec_exponent),
    .prec_last      (prec_last),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (8'h00),
    .ring_in_frame  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  initial begin
    unknown = 0;

    // Core reset released after five core cycles, ring reset after eight ring cycles
    repeat (5) @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b1;
    #78.0;
    ring_rst_n = 1'b1;
  end

  // Core outputs from the core reset's third edge, ring outputs from the ring reset's
  initial begin
    #2.0;
    for (cycle = 0; cycle < 1000; cycle = cycle + 1) begin
      @(negedge core_clk);
      if ((^{srs_ready, csi_ready, prec_valid, prec_last, scan_out}) === 1'bx) begin
        unknown = unknown + 1;
        if (unknown < 5) $display("XCHECK unknown core output at %0t: srs_ready=%b csi_ready=%b prec_valid=%b prec_last=%b scan_out=%b",
                                  $time, srs_ready, csi_ready, prec_valid, prec_last, scan_out);
      end
      if ($time > 31 && (^{ring_out_frame, ring_out_data}) === 1'bx) begin
        unknown = unknown + 1;
        if (unknown < 5) $display("XCHECK unknown ring output at %0t: frame=%b data=%b", $time, ring_out_frame, ring_out_data);
      end
    end

    if (unknown == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL %0d unknown samples", unknown);
    $finish;
  end

endmodule
