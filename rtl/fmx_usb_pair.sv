// USB output pair

module fmx_usb_pair (
  input  logic rise_q,
  input  logic fall_q,
  output logic line
);

  logic [2:0] rise_late;

  // Delay the rising-edge half by the falling-edge half's extra clock latency. Most
  // of that is the core_clk pad's slow fall, which grows less from the fast corner to
  // the slow one than these cells do, so the chain splits the miss between the two.
  (* keep *)
  sg13g2_dlygate4sd3_1 u_delay_0 (
    .A (rise_q),
    .X (rise_late[0])
  );

  (* keep *)
  sg13g2_dlygate4sd3_1 u_delay_1 (
    .A (rise_late[0]),
    .X (rise_late[1])
  );

  (* keep *)
  sg13g2_dlygate4sd1_1 u_delay_2 (
    .A (rise_late[1]),
    .X (rise_late[2])
  );

  // Join the halves in one gate
  (* keep *)
  sg13g2_xor2_1 u_xor (
    .A (rise_late[2]),
    .B (fall_q),
    .X (line)
  );

endmodule
