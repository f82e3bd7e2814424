// Domain clock multiplexer

module fmx_clk_mux (
  input  logic clk_a,
  input  logic clk_b,
  input  logic clk_test,
  input  logic sel,
  input  logic test_mode,
  output logic clk_out
);

  // One kit cell, so that its output is the root of the domain's tree
  sg13g2_mux4_1 u_mux (
    .X  (clk_out),
    .A0 (clk_a),
    .A1 (clk_b),
    .A2 (clk_test),
    .A3 (clk_test),
    .S0 (sel),
    .S1 (test_mode)
  );

endmodule
