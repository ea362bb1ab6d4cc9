// Urubamba-MMSE precoder: the two input ingests, the sequencer, the lane
// engine, the inversion unit and the register ring, with the seven memories
// placed at this level and the bank ports shared between ingest and fusion.
module mmse_precoder #(
  parameter int LANES = 2
) (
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

  localparam int SOUNDING_HEADER_BEATS = 5;

  // Resets
  logic core_rst;
  logic ring_rst;
  logic ring_released;

  mmse_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_pin (core_rst_n),
    .rst       (core_rst)
  );

  mmse_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_pin (ring_rst_n),
    .rst       (ring_rst)
  );

  // The ring's reset pin as the core sees it. The core trusts nothing from the
  // ring while this reads low, because the ring's flops keep their power-up
  // values until its own synchronizer has acted.
  mmse_sync u_ring_reset_seen (
    .clk      (core_clk),
    .rst      (1'b0),
    .async_in (ring_rst_n),
    .sync_out (ring_released)
  );

  // Scan chains are stitched after synthesis.
  assign scan_out = 8'd0;

  // Ingest
  logic        ingest_allow;
  logic        ingest_restart;
  logic        ingest_pair;
  logic [1:0]  fusion_bank_busy;

  logic        srs_write;
  logic [7:0]  srs_write_addr;
  logic [63:0] srs_write_data;
  logic        header_write;
  logic [2:0]  header_index;
  logic [63:0] header_data;
  logic        srs_ended;
  logic [8:0]  srs_ended_beats;

  logic        csi_write;
  logic [7:0]  csi_write_addr;
  logic [63:0] csi_write_data;
  logic        csi_ended;
  logic [8:0]  csi_ended_beats;

  mmse_ingest #(
    .HEADER_BEATS (SOUNDING_HEADER_BEATS)
  ) u_srs_ingest (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_mode    (scan_mode),
    .valid        (srs_valid),
    .ready        (srs_ready),
    .data         (srs_data),
    .last         (srs_last),
    .allow        (ingest_allow),
    .restart      (ingest_restart),
    .bank_write   (srs_write),
    .bank_addr    (srs_write_addr),
    .bank_wdata   (srs_write_data),
    .header_write (header_write),
    .header_index (header_index),
    .header_data  (header_data),
    .ended        (srs_ended),
    .ended_beats  (srs_ended_beats)
  );

  mmse_ingest #(
    .HEADER_BEATS (0)
  ) u_csi_ingest (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_mode    (scan_mode),
    .valid        (csi_valid),
    .ready        (csi_ready),
    .data         (csi_data),
    .last         (csi_last),
    .allow        (ingest_allow),
    .restart      (ingest_restart),
    .bank_write   (csi_write),
    .bank_addr    (csi_write_addr),
    .bank_wdata   (csi_write_data),
    .header_write (),
    .header_index (),
    .header_data  (),
    .ended        (csi_ended),
    .ended_beats  (csi_ended_beats)
  );

  // Ring and configuration
  logic [3:0]  config_users;
  logic [4:0]  config_scale;
  logic        config_shown;
  logic [15:0] subbands;
  logic [7:0]  frame_errors;
  logic [7:0]  header_errors;
  logic [7:0]  pivot_errors;
  logic [7:0]  range_errors;

  mmse_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .clk            (core_clk),
    .rst            (core_rst),
    .ring_released  (ring_released),
    .scan_mode      (scan_mode),
    .config_users   (config_users),
    .config_scale   (config_scale),
    .config_loaded  (),
    .config_shown   (config_shown),
    .subbands       (subbands),
    .frame_errors   (frame_errors),
    .header_errors  (header_errors),
    .pivot_errors   (pivot_errors),
    .range_errors   (range_errors)
  );

  // Sequencer
  logic         fuse_start;
  logic [3:0]   fuse_users;
  logic         fuse_bank;
  logic         fuse_buffer;
  logic [1:0]   fuse_region;
  logic [255:0] fuse_weights;
  logic         fuse_done;
  logic         inv_start;
  logic [3:0]   inv_users;
  logic [31:0]  inv_sigma2;
  logic [1:0]   inv_work_region;
  logic [1:0]   inv_result_region;
  logic         coef_free;
  logic         inv_done;
  logic         inv_pivot_error;
  logic         inv_range_error;
  logic         prec_start;
  logic [3:0]   prec_users;
  logic         prec_buffer;
  logic [4:0]   prec_scale;
  logic         prec_discard;
  logic         prec_done;

  mmse_sequencer u_sequencer (
    .clk               (core_clk),
    .rst               (core_rst),
    .scan_mode         (scan_mode),
    .config_shown      (config_shown),
    .config_users      (config_users),
    .config_scale      (config_scale),
    .ingest_allow      (ingest_allow),
    .ingest_restart    (ingest_restart),
    .ingest_pair       (ingest_pair),
    .fusion_bank_busy  (fusion_bank_busy),
    .header_write      (header_write),
    .header_index      (header_index),
    .header_data       (header_data),
    .srs_ended         (srs_ended),
    .srs_ended_beats   (srs_ended_beats),
    .csi_ended         (csi_ended),
    .csi_ended_beats   (csi_ended_beats),
    .fuse_start        (fuse_start),
    .fuse_users        (fuse_users),
    .fuse_bank         (fuse_bank),
    .fuse_buffer       (fuse_buffer),
    .fuse_region       (fuse_region),
    .fuse_weights      (fuse_weights),
    .fuse_done         (fuse_done),
    .inv_start         (inv_start),
    .inv_users         (inv_users),
    .inv_sigma2        (inv_sigma2),
    .inv_work_region   (inv_work_region),
    .inv_result_region (inv_result_region),
    .coef_free         (coef_free),
    .inv_done          (inv_done),
    .inv_pivot_error   (inv_pivot_error),
    .inv_range_error   (inv_range_error),
    .prec_start        (prec_start),
    .prec_users        (prec_users),
    .prec_buffer       (prec_buffer),
    .prec_scale        (prec_scale),
    .prec_discard      (prec_discard),
    .prec_done         (prec_done),
    .subbands          (subbands),
    .frame_errors      (frame_errors),
    .header_errors     (header_errors),
    .pivot_errors      (pivot_errors),
    .range_errors      (range_errors)
  );

  // Input banks
  // Fusion reads a bank pair while it owns it, and ingest writes the pair of
  // the subband it takes in. The sequencer never gives one pair to both.
  logic        bank_read;
  logic [7:0]  bank_read_addr;
  logic [1:0]  srs_bank_enable;
  logic [1:0]  srs_bank_write;
  logic [7:0]  srs_bank_addr [2];
  logic [63:0] srs_bank_rdata [2];
  logic [1:0]  csi_bank_enable;
  logic [1:0]  csi_bank_write;
  logic [7:0]  csi_bank_addr [2];
  logic [63:0] csi_bank_rdata [2];
  logic [63:0] srs_fusion_rdata;
  logic [63:0] csi_fusion_rdata;

  for (genvar pair = 0; pair < 2; pair++) begin : g_bank_pair
    logic ingest_here;

    assign ingest_here = (ingest_pair == 1'(pair)) & ~fusion_bank_busy[pair];

    assign srs_bank_write[pair] = ingest_here & srs_write;
    assign srs_bank_enable[pair] = fusion_bank_busy[pair] ? bank_read : srs_bank_write[pair];
    assign srs_bank_addr[pair] = fusion_bank_busy[pair] ? bank_read_addr : srs_write_addr;

    assign csi_bank_write[pair] = ingest_here & csi_write;
    assign csi_bank_enable[pair] = fusion_bank_busy[pair] ? bank_read : csi_bank_write[pair];
    assign csi_bank_addr[pair] = fusion_bank_busy[pair] ? bank_read_addr : csi_write_addr;
  end

  mmse_bank_ram u_srs_bank0 (
    .clk       (core_clk),
    .rst       (core_rst),
    .scan_mode (scan_mode),
    .enable    (srs_bank_enable[0]),
    .write     (srs_bank_write[0]),
    .addr      (srs_bank_addr[0]),
    .wdata     (srs_write_data),
    .rdata     (srs_bank_rdata[0])
  );

  mmse_bank_ram u_srs_bank1 (
    .clk       (core_clk),
    .rst       (core_rst),
    .scan_mode (scan_mode),
    .enable    (srs_bank_enable[1]),
    .write     (srs_bank_write[1]),
    .addr      (srs_bank_addr[1]),
    .wdata     (srs_write_data),
    .rdata     (srs_bank_rdata[1])
  );

  mmse_bank_ram u_csi_bank0 (
    .clk       (core_clk),
    .rst       (core_rst),
    .scan_mode (scan_mode),
    .enable    (csi_bank_enable[0]),
    .write     (csi_bank_write[0]),
    .addr      (csi_bank_addr[0]),
    .wdata     (csi_write_data),
    .rdata     (csi_bank_rdata[0])
  );

  mmse_bank_ram u_csi_bank1 (
    .clk       (core_clk),
    .rst       (core_rst),
    .scan_mode (scan_mode),
    .enable    (csi_bank_enable[1]),
    .write     (csi_bank_write[1]),
    .addr      (csi_bank_addr[1]),
    .wdata     (csi_write_data),
    .rdata     (csi_bank_rdata[1])
  );

  assign srs_fusion_rdata = fuse_bank ? srs_bank_rdata[1] : srs_bank_rdata[0];
  assign csi_fusion_rdata = fuse_bank ? csi_bank_rdata[1] : csi_bank_rdata[0];

  // Fused buffers
  logic         fused0_enable;
  logic         fused0_write;
  logic [5:0]   fused0_addr;
  logic [255:0] fused0_wdata;
  logic [255:0] fused0_rdata;
  logic         fused1_enable;
  logic         fused1_write;
  logic [5:0]   fused1_addr;
  logic [255:0] fused1_wdata;
  logic [255:0] fused1_rdata;

  mmse_fused_ram u_fused0 (
    .clk       (core_clk),
    .rst       (core_rst),
    .scan_mode (scan_mode),
    .enable    (fused0_enable),
    .write     (fused0_write),
    .addr      (fused0_addr),
    .wdata     (fused0_wdata),
    .rdata     (fused0_rdata)
  );

  mmse_fused_ram u_fused1 (
    .clk       (core_clk),
    .rst       (core_rst),
    .scan_mode (scan_mode),
    .enable    (fused1_enable),
    .write     (fused1_write),
    .addr      (fused1_addr),
    .wdata     (fused1_wdata),
    .rdata     (fused1_rdata)
  );

  // Working memory
  logic        work_read;
  logic [6:0]  work_read_addr;
  logic [63:0] work_rdata;
  logic        work_write;
  logic [6:0]  work_write_addr;
  logic [63:0] work_wdata;

  mmse_work_ram u_work (
    .clk        (core_clk),
    .rst        (core_rst),
    .scan_mode  (scan_mode),
    .read       (work_read),
    .read_addr  (work_read_addr),
    .rdata      (work_rdata),
    .write      (work_write),
    .write_addr (work_write_addr),
    .wdata      (work_wdata)
  );

  // Lane engine
  logic                gram_write;
  logic [6:0]          gram_write_addr;
  logic [63:0]         gram_write_data;
  logic [LANES*6-1:0]  coef_read_addr;
  logic [LANES*32-1:0] coef_read_data;
  logic [5:0]          coef_exponent;
  logic                lanes_prec_valid;

  mmse_lane_engine #(
    .LANES (LANES)
  ) u_lanes (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_mode       (scan_mode),
    .fuse_start      (fuse_start),
    .fuse_users      (fuse_users),
    .fuse_bank       (fuse_bank),
    .fuse_buffer     (fuse_buffer),
    .fuse_region     (fuse_region),
    .fuse_weights    (fuse_weights),
    .fuse_done       (fuse_done),
    .fusion_reading  (),
    .bank_read       (bank_read),
    .bank_read_addr  (bank_read_addr),
    .srs_bank_rdata  (srs_fusion_rdata),
    .csi_bank_rdata  (csi_fusion_rdata),
    .fused0_enable   (fused0_enable),
    .fused0_write    (fused0_write),
    .fused0_addr     (fused0_addr),
    .fused0_wdata    (fused0_wdata),
    .fused0_rdata    (fused0_rdata),
    .fused1_enable   (fused1_enable),
    .fused1_write    (fused1_write),
    .fused1_addr     (fused1_addr),
    .fused1_wdata    (fused1_wdata),
    .fused1_rdata    (fused1_rdata),
    .gram_write      (gram_write),
    .gram_write_addr (gram_write_addr),
    .gram_write_data (gram_write_data),
    .prec_start      (prec_start),
    .prec_users      (prec_users),
    .prec_buffer     (prec_buffer),
    .prec_scale      (prec_scale),
    .prec_discard    (prec_discard),
    .prec_done       (prec_done),
    .coef_read_addr  (coef_read_addr),
    .coef_read_data  (coef_read_data),
    .coef_exponent   (coef_exponent),
    .prec_valid      (lanes_prec_valid),
    .prec_ready      (prec_ready),
    .prec_data       (prec_data),
    .prec_exponent   (prec_exponent),
    .prec_last       (prec_last)
  );

  // Like the input readies, prec_valid drops one edge before its flop clears.
  assign prec_valid = lanes_prec_valid & ~core_rst;

  // Inversion
  mmse_inversion #(
    .LANES (LANES)
  ) u_inversion (
    .clk               (core_clk),
    .rst               (core_rst),
    .scan_mode         (scan_mode),
    .inv_start         (inv_start),
    .inv_users         (inv_users),
    .inv_sigma2        (inv_sigma2),
    .inv_work_region   (inv_work_region),
    .inv_result_region (inv_result_region),
    .coef_free         (coef_free),
    .inv_done          (inv_done),
    .inv_pivot_error   (inv_pivot_error),
    .inv_range_error   (inv_range_error),
    .gram_write        (gram_write),
    .gram_write_addr   (gram_write_addr),
    .gram_write_data   (gram_write_data),
    .work_read         (work_read),
    .work_read_addr    (work_read_addr),
    .work_rdata        (work_rdata),
    .work_write        (work_write),
    .work_write_addr   (work_write_addr),
    .work_wdata        (work_wdata),
    .coef_read_addr    (coef_read_addr),
    .coef_read_data    (coef_read_data),
    .coef_exponent     (coef_exponent)
  );

endmodule
