// Event crossing by handshake

module fmx_event_cross (
  input  logic src_clk,
  input  logic src_rst_n,
  input  logic src_event,
  input  logic dst_clk,
  input  logic dst_rst_n,
  output logic dst_pulse
);

  logic request;
  logic request_synced;
  logic acknowledge;
  logic acknowledge_synced;

  // Hold the request until the far side has seen it
  // An event that arrives during a handshake is dropped, so events must be at least eight cycles of either clock apart.
  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      request <= 1'b0;
    end else if (acknowledge_synced) begin
      request <= 1'b0;
    end else if (src_event) begin
      request <= 1'b1;
    end
  end

  fmx_sync u_request_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (request),
    .q     (request_synced)
  );

  // Pulse once on each new request
  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      acknowledge <= 1'b0;
      dst_pulse <= 1'b0;
    end else begin
      acknowledge <= request_synced;
      dst_pulse <= request_synced & ~acknowledge;
    end
  end

  fmx_sync u_acknowledge_sync (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_synced)
  );

endmodule
