// USERS and SCALE from the ring to the core's shadow by a four-phase request
// and acknowledge. The ring holds the values it sends until the transfer is
// over, and a write in the meantime only marks the registers as pending, so
// the values that stand at the end go next. After its reset the core raises
// reload, and only a transfer that the ring started while it saw reload sets
// loaded, because one started earlier may carry values written over since.
// The core side stays idle while the core's synchronizer reads the ring's
// reset pin low, so no request or value left from the ring's power-up state
// reaches the shadow.
module mmse_config_crossing (
  input  logic       ring_clk,
  input  logic       ring_rst,
  input  logic [3:0] ring_users,
  input  logic [4:0] ring_scale,
  input  logic       ring_changed,

  input  logic       clk,
  input  logic       rst,
  input  logic       ring_released,
  output logic [3:0] users,
  output logic [4:0] scale,
  output logic       loaded
);

  logic       request;
  logic       pending;
  logic       start;
  logic [3:0] hold_users;
  logic [4:0] hold_scale;
  logic       hold_marked;
  logic       ack_seen;
  logic       reload_seen;

  logic       idle;
  logic       request_seen;
  logic       accept;
  logic       ack;
  logic       reload;

  // Ring side
  mmse_sync u_ack_sync (
    .clk      (ring_clk),
    .rst      (ring_rst),
    .async_in (ack),
    .sync_out (ack_seen)
  );

  mmse_sync u_reload_sync (
    .clk      (ring_clk),
    .rst      (ring_rst),
    .async_in (reload),
    .sync_out (reload_seen)
  );

  assign start = ~request & ~ack_seen & (pending | reload_seen);

  // A ring reset leaves pending set, so the defaults go to the core.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      pending <= 1'b1;
    end else begin
      pending <= ring_changed | (pending & ~start);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (ack_seen) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (start) begin
      hold_users <= ring_users;
      hold_scale <= ring_scale;
      hold_marked <= reload_seen;
    end
  end

  // Core side
  assign idle = rst | ~ring_released;

  mmse_sync u_request_sync (
    .clk      (clk),
    .rst      (idle),
    .async_in (request),
    .sync_out (request_seen)
  );

  assign accept = request_seen & ~ack;

  always_ff @(posedge clk) begin
    if (idle) begin
      ack <= 1'b0;
    end else begin
      ack <= request_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      users <= 4'd8;
      scale <= 5'd16;
    end else if (accept) begin
      users <= hold_users;
      scale <= hold_scale;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      loaded <= 1'b0;
    end else if (accept && hold_marked) begin
      loaded <= 1'b1;
    end
  end

  // Reload rises only once the reset has ended, so a transfer that the ring
  // started during the reset is never marked. It falls on the edge at which
  // ack rises, so the ring sees it low by the time its handshake is idle
  // again and sends no extra transfer.
  always_ff @(posedge clk) begin
    if (rst) begin
      reload <= 1'b0;
    end else begin
      reload <= ~loaded & ~(accept & hold_marked);
    end
  end

endmodule
