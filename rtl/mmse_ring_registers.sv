// Registers of the ring node: USERS and SCALE, which the node owns, and the
// read view of the status snapshot that the core sends. A read of SUBBANDS_LO
// also takes the high byte of the same snapshot, and SUBBANDS_HI returns that
// byte, so the pair is consistent even when a new snapshot arrives between
// the two reads. STATUS adds a summary of the four error counters and a
// sticky flag for USERS writes that were ignored.
module mmse_ring_registers (
  input  logic        clk,
  input  logic        rst,

  input  logic        access_write,
  input  logic        access_read,
  input  logic [6:0]  access_addr,
  input  logic [7:0]  access_wdata,
  output logic [7:0]  read_data,

  output logic [3:0]  users,
  output logic [4:0]  scale,
  output logic        changed,

  input  logic        status_loaded,
  input  logic [15:0] status_subbands,
  input  logic [7:0]  status_frame_errors,
  input  logic [7:0]  status_header_errors,
  input  logic [7:0]  status_pivot_errors,
  input  logic [7:0]  status_range_errors
);

  localparam logic [6:0] ADDR_USERS = 7'h00;
  localparam logic [6:0] ADDR_SCALE = 7'h01;
  localparam logic [6:0] ADDR_STATUS = 7'h02;
  localparam logic [6:0] ADDR_SUBBANDS_LO = 7'h03;
  localparam logic [6:0] ADDR_SUBBANDS_HI = 7'h04;
  localparam logic [6:0] ADDR_FRAME_ERRORS = 7'h05;
  localparam logic [6:0] ADDR_HEADER_ERRORS = 7'h06;
  localparam logic [6:0] ADDR_PIVOT_ERRORS = 7'h07;
  localparam logic [6:0] ADDR_RANGE_ERRORS = 7'h08;

  logic       users_write;
  logic       users_rejected;
  logic       scale_write;
  logic       subbands_low_read;
  logic [7:0] subbands_high;
  logic       status_read;
  logic       errors;
  logic       rejected;

  // Writes, a user count outside 1 to 8 left out
  assign users_write = access_write & (access_addr == ADDR_USERS) & (access_wdata != 8'd0) & (access_wdata <= 8'd8);
  assign users_rejected = access_write & (access_addr == ADDR_USERS) & ((access_wdata == 8'd0) | (access_wdata > 8'd8));
  assign scale_write = access_write & (access_addr == ADDR_SCALE);
  assign changed = users_write | scale_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      users <= 4'd8;
    end else if (users_write) begin
      users <= access_wdata[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      scale <= 5'd16;
    end else if (scale_write) begin
      scale <= access_wdata[4:0];
    end
  end

  // High byte of SUBBANDS, held at the read of the low byte
  assign subbands_low_read = access_read & (access_addr == ADDR_SUBBANDS_LO);

  always_ff @(posedge clk) begin
    if (rst) begin
      subbands_high <= 8'd0;
    end else if (subbands_low_read) begin
      subbands_high <= status_subbands[15:8];
    end
  end

  // Error summary from the ring's copy of the counters
  assign errors = (status_frame_errors != 8'd0) | (status_header_errors != 8'd0) | (status_pivot_errors != 8'd0) | (status_range_errors != 8'd0);

  // Rejected USERS writes, kept until this node carries out a read of STATUS
  // The read returns the flag from before its clear.
  assign status_read = access_read & (access_addr == ADDR_STATUS);

  always_ff @(posedge clk) begin
    if (rst) begin
      rejected <= 1'b0;
    end else if (status_read) begin
      rejected <= 1'b0;
    end else if (users_rejected) begin
      rejected <= 1'b1;
    end
  end

  // Reads
  always_comb begin
    case (access_addr)
      ADDR_USERS: read_data = {4'd0, users};
      ADDR_SCALE: read_data = {3'd0, scale};
      ADDR_STATUS: read_data = {5'd0, rejected, errors, status_loaded};
      ADDR_SUBBANDS_LO: read_data = status_subbands[7:0];
      ADDR_SUBBANDS_HI: read_data = subbands_high;
      ADDR_FRAME_ERRORS: read_data = status_frame_errors;
      ADDR_HEADER_ERRORS: read_data = status_header_errors;
      ADDR_PIVOT_ERRORS: read_data = status_pivot_errors;
      ADDR_RANGE_ERRORS: read_data = status_range_errors;
      default: read_data = 8'd0;
    endcase
  end

endmodule
