// Output pad

module fmx_pad_out (
  output wire  pad,
  input  logic c2p
);

  sg13g2_IOPadOut16mA u_cell (
    .pad (pad),
    .c2p (c2p)
  );

endmodule
