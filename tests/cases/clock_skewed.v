// Written by hand for tests/targets/clock_report.py, which must reject it: one
// flop and the read-data flop of the RAM hang behind eight delay cells, so the
// insertion delay, the skew and the RAM's spread all break their limits.
module clock_skewed (clk, data_in, data_out);
  input clk;
  input data_in;
  output data_out;
  wire clk_root;
  wire reset_off;
  wire [8:0] clk_late;
  wire near_q;
  wire far_q;
  wire [31:0] ram_q;

  sg13g2_tiehi tie (.L_HI(reset_off));
  sg13g2_buf_4 root (.A(clk), .X(clk_root));
  assign clk_late[0] = clk_root;
  sg13g2_dlygate4sd3_1 delay1 (.A(clk_late[0]), .X(clk_late[1]));
  sg13g2_dlygate4sd3_1 delay2 (.A(clk_late[1]), .X(clk_late[2]));
  sg13g2_dlygate4sd3_1 delay3 (.A(clk_late[2]), .X(clk_late[3]));
  sg13g2_dlygate4sd3_1 delay4 (.A(clk_late[3]), .X(clk_late[4]));
  sg13g2_dlygate4sd3_1 delay5 (.A(clk_late[4]), .X(clk_late[5]));
  sg13g2_dlygate4sd3_1 delay6 (.A(clk_late[5]), .X(clk_late[6]));
  sg13g2_dlygate4sd3_1 delay7 (.A(clk_late[6]), .X(clk_late[7]));
  sg13g2_dlygate4sd3_1 delay8 (.A(clk_late[7]), .X(clk_late[8]));

  sg13g2_dfrbpq_1 near (.CLK(clk_root), .D(data_in), .RESET_B(reset_off), .Q(near_q));
  sg13g2_dfrbpq_1 far (.CLK(clk_late[8]), .D(ram_q[0]), .RESET_B(reset_off), .Q(far_q));
  sg13g2_buf_1 out (.A(far_q), .X(data_out));

  RM_IHPSG13_2P_256x32_c2_bm_bist ram (.A_CLK(clk_root), .A_ADDR({7'b0, near_q}), .A_DOUT(ram_q),
                                      .B_CLK(clk_root));
endmodule
