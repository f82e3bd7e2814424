// Metal-programmable revision

module fmx_revision #(
  parameter logic [7:0] VALUE = 8'h00
) (
  output logic [7:0] revision
);

  // Place a tie cell of each value for every bit
  // The unused cell stays in the layout with its output open, so that a change of Metal1 and via alone can move the
  // bit to the other cell.
  for (genvar i = 0; i < 8; i++) begin : g_bit
    logic high;
    logic low;

    sg13g2_tiehi u_tie_hi (
      .L_HI (high)
    );

    sg13g2_tielo u_tie_lo (
      .L_LO (low)
    );

    assign revision[i] = VALUE[i] ? high : low;
  end

endmodule
