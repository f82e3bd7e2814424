// Input pad

module fmx_pad_in (
  input  wire  pad,
  output logic p2c
);

  sg13g2_IOPadIn u_cell (
    .pad (pad),
    .p2c (p2c)
  );

endmodule
