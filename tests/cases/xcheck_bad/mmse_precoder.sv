// Deliberately bad top for the four-state reset check: srs_ready comes from a
// register that no reset reaches and that loads only while srs_valid is low,
// which the check never drives, so the check must fail on it.
module mmse_precoder (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         srs_valid,
  output logic         srs_ready,
  input  logic [63:0]  srs_data,
  input  logic         srs_last,
  input  logic         csi_valid,
  output logic         csi_ready,
  input  logic [63:0]  csi_data,
  input  logic         csi_last,
  output logic         prec_valid,
  input  logic         prec_ready,
  output logic [127:0] prec_data,
  output logic [5:0]   prec_exponent,
  output logic         prec_last,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_frame,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_frame,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic ready_state;

  always_ff @(posedge core_clk) begin
    if (!srs_valid) begin
      ready_state <= srs_last;
    end
  end

  assign srs_ready = ready_state;
  assign csi_ready = 1'b0;
  assign prec_valid = 1'b0;
  assign prec_data = '0;
  assign prec_exponent = '0;
  assign prec_last = 1'b0;
  assign ring_out_data = '0;
  assign ring_out_frame = 1'b0;
  assign scan_out = '0;

endmodule
