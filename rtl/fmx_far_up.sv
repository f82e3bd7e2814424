// View of a far domain's reset

module fmx_far_up (
  input  logic clk,
  input  logic rst_n,
  input  logic far_rst_n,
  output logic up
);

  logic clear_n;
  logic stage1_q;
  logic stage2_q;

  // Clear at once on either reset, rise two edges after both end
  // The far reset clears the stages even while this clock is stopped, so a far reset that begins and ends in that
  // time is still seen when the clock returns.
  assign clear_n = rst_n & far_rst_n;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  assign up = stage2_q;

endmodule
