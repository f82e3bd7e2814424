// Bidirectional pad

module fmx_pad_io #(
  parameter int DRIVE = 16
) (
  inout  wire  pad,
  input  logic c2p,
  input  logic c2p_en,
  output logic p2c
);

  if (DRIVE == 30) begin : g_drive30
    sg13g2_IOPadInOut30mA u_cell (
      .pad    (pad),
      .c2p    (c2p),
      .c2p_en (c2p_en),
      .p2c    (p2c)
    );
  end else begin : g_drive16
    sg13g2_IOPadInOut16mA u_cell (
      .pad    (pad),
      .c2p    (c2p),
      .c2p_en (c2p_en),
      .p2c    (p2c)
    );
  end

endmodule
