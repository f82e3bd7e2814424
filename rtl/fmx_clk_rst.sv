// Clocks and resets

module fmx_clk_rst (
  input  logic core_clk,
  input  logic line_ref_clk,
  input  logic fiber_clk_in,
  input  logic ret_clk_in,
  input  logic pix_clk_in,
  input  logic vcxo_clk,
  input  logic rst_n_pad,
  input  logic test_mode,
  input  logic ctrl_run,
  input  logic ctrl_role,
  input  logic ctrl_pix_src,
  input  logic rst_req_dp,
  input  logic rst_req_wide,
  input  logic rst_req_ret,
  input  logic rst_req_pix,
  output logic clk_core,
  output logic clk_wide,
  output logic clk_ret,
  output logic clk_pix,
  output logic rst_core_n,
  output logic rst_dp_n,
  output logic rst_wide_n,
  output logic rst_ret_n,
  output logic rst_pix_n
);

  logic function_mode;
  logic dp_in_n;
  logic wide_in_n;
  logic ret_in_n;
  logic pix_in_n;

  assign clk_core = core_clk;

  // Select domain clocks
  fmx_clk_mux u_mux_wide (
    .clk_a     (line_ref_clk),
    .clk_b     (fiber_clk_in),
    .clk_test  (core_clk),
    .sel       (ctrl_role),
    .test_mode (test_mode),
    .clk_out   (clk_wide)
  );

  fmx_clk_mux u_mux_ret (
    .clk_a     (ret_clk_in),
    .clk_b     (line_ref_clk),
    .clk_test  (core_clk),
    .sel       (ctrl_role),
    .test_mode (test_mode),
    .clk_out   (clk_ret)
  );

  fmx_clk_mux u_mux_pix (
    .clk_a     (pix_clk_in),
    .clk_b     (vcxo_clk),
    .clk_test  (core_clk),
    .sel       (ctrl_pix_src),
    .test_mode (test_mode),
    .clk_out   (clk_pix)
  );

  // Gate register requests
  // In test mode only the pad resets the domains, so that scan shift through the register file cannot clear them.
  assign function_mode = ~test_mode;
  assign dp_in_n = rst_n_pad & ~(function_mode & (~ctrl_run | rst_req_dp));
  assign wide_in_n = rst_n_pad & ~(function_mode & (~ctrl_run | rst_req_wide));
  assign ret_in_n = rst_n_pad & ~(function_mode & (~ctrl_run | rst_req_ret));
  assign pix_in_n = rst_n_pad & ~(function_mode & (~ctrl_run | rst_req_pix));

  // Synchronize releases
  fmx_rst_sync u_rst_core (
    .clk       (clk_core),
    .rst_in_n  (rst_n_pad),
    .test_mode (test_mode),
    .rst_n_pad (rst_n_pad),
    .rst_out_n (rst_core_n)
  );

  fmx_rst_sync u_rst_dp (
    .clk       (clk_core),
    .rst_in_n  (dp_in_n),
    .test_mode (test_mode),
    .rst_n_pad (rst_n_pad),
    .rst_out_n (rst_dp_n)
  );

  fmx_rst_sync u_rst_wide (
    .clk       (clk_wide),
    .rst_in_n  (wide_in_n),
    .test_mode (test_mode),
    .rst_n_pad (rst_n_pad),
    .rst_out_n (rst_wide_n)
  );

  fmx_rst_sync u_rst_ret (
    .clk       (clk_ret),
    .rst_in_n  (ret_in_n),
    .test_mode (test_mode),
    .rst_n_pad (rst_n_pad),
    .rst_out_n (rst_ret_n)
  );

  fmx_rst_sync u_rst_pix (
    .clk       (clk_pix),
    .rst_in_n  (pix_in_n),
    .test_mode (test_mode),
    .rst_n_pad (rst_n_pad),
    .rst_out_n (rst_pix_n)
  );

endmodule
