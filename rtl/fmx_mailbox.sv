// Data crossing by handshake

module fmx_mailbox #(
  parameter int WIDTH = 1
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             src_valid,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_ready,
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic             dst_valid,
  output logic [WIDTH-1:0] dst_data,
  input  logic             dst_ready
);

  logic             request;
  logic [WIDTH-1:0] held;
  logic             dst_up;
  logic             acknowledge_synced;
  logic             dst_clear_n;
  logic             src_up;
  logic             request_synced;
  logic             acknowledge;

  // Hold the data until the far side has taken it
  fmx_sync #(
    .WIDTH (2)
  ) u_src_sync (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .d     ({dst_rst_n, acknowledge}),
    .q     ({dst_up, acknowledge_synced})
  );

  assign src_ready = dst_up & ~request & ~acknowledge_synced;

  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      request <= 1'b0;
      held <= '0;
    end else if (request) begin
      if (acknowledge_synced) begin
        request <= 1'b0;
      end
    end else if (src_valid && src_ready) begin
      request <= 1'b1;
      held <= src_data;
    end
  end

  // Take the data once per request
  // The held word is stable from the request until the acknowledge returns, so it is captured without a synchronizer.
  // A source reset clears held at once, so it also clears the view of the request and of the source at once, even
  // while dst_clk is stopped. A view that lagged behind the reset would take the cleared word.
  assign dst_clear_n = dst_rst_n & src_rst_n;

  fmx_sync #(
    .WIDTH (2)
  ) u_dst_sync (
    .clk   (dst_clk),
    .rst_n (dst_clear_n),
    .d     ({src_rst_n, request}),
    .q     ({src_up, request_synced})
  );

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      acknowledge <= 1'b0;
      dst_valid <= 1'b0;
      dst_data <= '0;
    end else begin
      dst_valid <= 1'b0;
      if (!request_synced) begin
        acknowledge <= 1'b0;
      end else if (!acknowledge && src_up && dst_ready) begin
        acknowledge <= 1'b1;
        dst_valid <= 1'b1;
        dst_data <= held;
      end
    end
  end

endmodule
