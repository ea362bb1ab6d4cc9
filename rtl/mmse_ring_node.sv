// Node of the register ring. Every byte passes an input flop and an output
// flop, so it leaves two ring cycles after it arrived. The first byte of a
// frame is the hop count and always leaves one lower. A frame that arrives
// with hop count 0 is addressed here, and its third byte either writes a
// register or is replaced on its way out by the register's value.
module mmse_ring_node (
  input  logic       clk,
  input  logic       rst,

  input  logic [7:0] in_data,
  input  logic       in_frame,
  output logic [7:0] out_data,
  output logic       out_frame,

  output logic       access_write,
  output logic       access_read,
  output logic [6:0] access_addr,
  output logic [7:0] access_wdata,
  input  logic [7:0] read_data
);

  localparam logic [1:0] OUTSIDE = 2'd3;

  logic [7:0] byte_data;
  logic       byte_frame;
  logic [1:0] position;
  logic [1:0] following;
  logic       addressed;
  logic       command_write;
  logic [6:0] command_addr;
  logic [7:0] forward_data;

  // Input stage
  always_ff @(posedge clk) begin
    if (rst) begin
      byte_data <= 8'd0;
      byte_frame <= 1'b0;
    end else begin
      byte_data <= in_data;
      byte_frame <= in_frame;
    end
  end

  // Position in the frame, a new strobe always starting over
  assign position = byte_frame ? 2'd0 : following;

  always_ff @(posedge clk) begin
    if (rst) begin
      following <= OUTSIDE;
    end else if (position == OUTSIDE) begin
      following <= OUTSIDE;
    end else begin
      following <= position + 2'd1;
    end
  end

  // Hop count and command
  always_ff @(posedge clk) begin
    if (rst) begin
      addressed <= 1'b0;
    end else if (position == 2'd0) begin
      addressed <= (byte_data == 8'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (position == 2'd1) begin
      command_write <= byte_data[7];
      command_addr <= byte_data[6:0];
    end
  end

  // Access on the third byte
  assign access_write = (position == 2'd2) & addressed & command_write;
  assign access_addr = command_addr;
  assign access_wdata = byte_data;
  assign access_read = (position == 2'd2) & addressed & ~command_write;

  always_comb begin
    if (position == 2'd0) begin
      forward_data = byte_data - 8'd1;
    end else if (access_read) begin
      forward_data = read_data;
    end else begin
      forward_data = byte_data;
    end
  end

  // Output stage
  always_ff @(posedge clk) begin
    if (rst) begin
      out_data <= 8'd0;
      out_frame <= 1'b0;
    end else begin
      out_data <= forward_data;
      out_frame <= byte_frame;
    end
  end

endmodule
