// Written by hand for tests/targets/usb_edges.py, which must reject it: the output
// pairs of the USB lines as release 3.0 builds them, but with the falling-edge flops
// behind two more delay cells, so that their launch is far later than the pad's own
// slow fall makes it.
module usb_edges_late (core_clk, line_in, usb_dp, usb_dm);
  input core_clk;
  input line_in;
  output usb_dp;
  output usb_dm;
  wire clk_pad;
  wire clk_root;
  wire clk_inverted;
  wire [2:0] clk_late;
  wire line;
  wire reset_off;
  wire [1:0] posedge_q;
  wire [1:0] negedge_q;
  wire dp_out;
  wire dm_out;

  sg13g2_IOPadIn u_pad_core_clk (.pad(core_clk), .p2c(clk_pad));
  sg13g2_IOPadIn u_pad_line_in (.pad(line_in), .p2c(line));
  sg13g2_tiehi tie (.L_HI(reset_off));
  sg13g2_buf_8 root (.A(clk_pad), .X(clk_root));
  sg13g2_inv_1 fall (.A(clk_root), .Y(clk_inverted));
  assign clk_late[0] = clk_inverted;
  sg13g2_dlygate4sd3_1 delay1 (.A(clk_late[0]), .X(clk_late[1]));
  sg13g2_dlygate4sd3_1 delay2 (.A(clk_late[1]), .X(clk_late[2]));

  sg13g2_dfrbpq_1 rise_dp (.CLK(clk_root), .D(line), .RESET_B(reset_off), .Q(posedge_q[1]));
  sg13g2_dfrbpq_1 rise_dm (.CLK(clk_root), .D(line), .RESET_B(reset_off), .Q(posedge_q[0]));
  sg13g2_dfrbpq_1 fall_dp (.CLK(clk_late[2]), .D(posedge_q[1]), .RESET_B(reset_off), .Q(negedge_q[1]));
  sg13g2_dfrbpq_1 fall_dm (.CLK(clk_late[2]), .D(posedge_q[0]), .RESET_B(reset_off), .Q(negedge_q[0]));
  sg13g2_xor2_1 pair_dp (.A(negedge_q[1]), .B(posedge_q[1]), .X(dp_out));
  sg13g2_xor2_1 pair_dm (.A(negedge_q[0]), .B(posedge_q[0]), .X(dm_out));

  sg13g2_IOPadOut16mA u_pad_usb_dp (.c2p(dp_out), .pad(usb_dp));
  sg13g2_IOPadOut16mA u_pad_usb_dm (.c2p(dm_out), .pad(usb_dm));
endmodule
