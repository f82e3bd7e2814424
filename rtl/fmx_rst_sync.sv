// Reset synchronizer

module fmx_rst_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  input  logic rst_n_pad,
  output logic rst_out_n
);

  logic stage1_q;
  logic stage2_q;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // In test mode the pad reset drives every flop directly, so that the tester controls reset. One kit cell selects,
  // so that synthesis cannot merge the pad reset into the synchronized release.
  sg13g2_mux2_1 u_bypass (
    .X  (rst_out_n),
    .A0 (stage2_q),
    .A1 (rst_n_pad),
    .S  (test_mode)
  );

endmodule
