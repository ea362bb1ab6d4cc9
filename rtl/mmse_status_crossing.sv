// Status snapshot from the core to the ring. The ring asks by a four-phase
// request, the core latches its status when it sees the request and raises
// ack, and the ring copies the latched word when it sees ack. The ring asks
// again as soon as ack has fallen, so the copy is refreshed every few ring
// cycles. The core learns that its latched word has reached the ring when it
// sees the request fall.
module mmse_status_crossing #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             ring_released,
  input  logic             scan_mode,
  input  logic [WIDTH-1:0] status,
  output logic [WIDTH-1:0] latched,
  output logic             delivered,

  input  logic             ring_clk,
  input  logic             ring_rst,
  output logic [WIDTH-1:0] ring_status
);

  logic             request;
  logic             ack_seen;
  logic             copy_clk;

  logic             request_seen;
  logic             ack;
  logic             latch;
  logic             hold_clk;
  logic [WIDTH-1:0] hold;

  // Core side
  // It runs without the core reset, so a snapshot taken while the core is in
  // reset shows the cleared counters instead of stalling. The latched word is
  // never loaded in reset, because the ring may be copying it. The side is
  // held idle while the ring's reset pin reads low instead, so that a request
  // and an acknowledge left from power-up deliver no word that was never
  // latched.
  mmse_sync u_request_sync (
    .clk      (clk),
    .rst      (~ring_released),
    .async_in (request),
    .sync_out (request_seen)
  );

  assign latch = request_seen & ~ack;

  always_ff @(posedge clk) begin
    if (~ring_released) begin
      ack <= 1'b0;
    end else begin
      ack <= request_seen;
    end
  end

  mmse_clock_gate u_hold_gate (
    .clk       (clk),
    .rst       (1'b0),
    .enable    (latch),
    .scan_mode (scan_mode),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold <= status;
  end

  assign latched = hold;
  assign delivered = ack & ~request_seen;

  // Ring side
  // The request is held high through a ring reset and ack is synchronized
  // without reset, so the copy is loaded in the first cycle after the reset
  // and a read that starts in that cycle returns the core's counts.
  mmse_sync u_ack_sync (
    .clk      (ring_clk),
    .rst      (1'b0),
    .async_in (ack),
    .sync_out (ack_seen)
  );

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      request <= 1'b1;
    end else begin
      request <= ~ack_seen;
    end
  end

  mmse_clock_gate u_copy_gate (
    .clk       (ring_clk),
    .rst       (ring_rst),
    .enable    (request & ack_seen),
    .scan_mode (scan_mode),
    .gated_clk (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (ring_rst) begin
      ring_status <= '0;
    end else begin
      ring_status <= hold;
    end
  end

endmodule
