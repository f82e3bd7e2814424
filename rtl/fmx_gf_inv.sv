// GF(2^8) inverse

module fmx_gf_inv (
  input  logic [7:0] a,
  output logic [7:0] inverse
);

  // Pair alpha^k with alpha^-k, leaving zero at zero
  function automatic logic [255:0][7:0] inverse_table();
    logic [255:0][7:0] entries;
    logic [7:0]        power;
    logic [7:0]        reciprocal;
    entries    = '0;
    power      = 8'h01;
    reciprocal = 8'h01;
    for (int k = 0; k < 255; k++) begin
      entries[power] = reciprocal;
      power      = {power[6:0], 1'b0} ^ (power[7] ? 8'h1D : 8'h00);
      reciprocal = {1'b0, reciprocal[7:1]} ^ (reciprocal[0] ? 8'h8E : 8'h00);
    end
    return entries;
  endfunction

  localparam logic [255:0][7:0] TABLE = inverse_table();

  assign inverse = TABLE[a];

endmodule
