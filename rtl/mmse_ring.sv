// Register ring: the node and its registers on ring_clk, and the two crossings
// that carry the configuration to the core and the status back.
module mmse_ring (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  input  logic        clk,
  input  logic        rst,
  input  logic        ring_released,
  input  logic        scan_mode,
  output logic [3:0]  config_users,
  output logic [4:0]  config_scale,
  output logic        config_loaded,
  output logic        config_shown,

  input  logic [15:0] subbands,
  input  logic [7:0]  frame_errors,
  input  logic [7:0]  header_errors,
  input  logic [7:0]  pivot_errors,
  input  logic [7:0]  range_errors
);

  localparam int STATUS_BITS = 49;

  logic                   access_write;
  logic                   access_read;
  logic [6:0]             access_addr;
  logic [7:0]             access_wdata;
  logic [7:0]             read_data;
  logic [3:0]             ring_users;
  logic [4:0]             ring_scale;
  logic                   ring_changed;
  logic [STATUS_BITS-1:0] core_status;
  logic [STATUS_BITS-1:0] ring_status;
  logic [STATUS_BITS-1:0] status_latched;
  logic                   status_delivered;

  // Node
  mmse_ring_node u_node (
    .clk          (ring_clk),
    .rst          (ring_rst),
    .in_data      (ring_in_data),
    .in_frame     (ring_in_frame),
    .out_data     (ring_out_data),
    .out_frame    (ring_out_frame),
    .access_write (access_write),
    .access_read  (access_read),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .read_data    (read_data)
  );

  // Registers
  mmse_ring_registers u_registers (
    .clk                  (ring_clk),
    .rst                  (ring_rst),
    .access_write         (access_write),
    .access_read          (access_read),
    .access_addr          (access_addr),
    .access_wdata         (access_wdata),
    .read_data            (read_data),
    .users                (ring_users),
    .scale                (ring_scale),
    .changed              (ring_changed),
    .status_loaded        (ring_status[48]),
    .status_subbands      (ring_status[47:32]),
    .status_frame_errors  (ring_status[31:24]),
    .status_header_errors (ring_status[23:16]),
    .status_pivot_errors  (ring_status[15:8]),
    .status_range_errors  (ring_status[7:0])
  );

  // Configuration to the core
  mmse_config_crossing u_config (
    .ring_clk      (ring_clk),
    .ring_rst      (ring_rst),
    .ring_users    (ring_users),
    .ring_scale    (ring_scale),
    .ring_changed  (ring_changed),
    .clk           (clk),
    .rst           (rst),
    .ring_released (ring_released),
    .users         (config_users),
    .scale         (config_scale),
    .loaded        (config_loaded)
  );

  // Status to the ring
  assign core_status = {config_loaded, subbands, frame_errors, header_errors, pivot_errors, range_errors};

  mmse_status_crossing #(
    .WIDTH (STATUS_BITS)
  ) u_status (
    .clk           (clk),
    .ring_released (ring_released),
    .scan_mode     (scan_mode),
    .status        (core_status),
    .latched       (status_latched),
    .delivered     (status_delivered),
    .ring_clk      (ring_clk),
    .ring_rst      (ring_rst),
    .ring_status   (ring_status)
  );

  // Configuration shown to the ring
  // The inputs open only once a read of STATUS returns bit 0 set. A word
  // latched before a core reset can still arrive after it, so the core's own
  // flag must agree.
  always_ff @(posedge clk) begin
    if (rst) begin
      config_shown <= 1'b0;
    end else if (status_delivered && status_latched[STATUS_BITS-1] && config_loaded) begin
      config_shown <= 1'b1;
    end
  end

endmodule
