// GF(2^8) multiplier by a constant

module fmx_gf_cmul #(
  parameter int         POWER  = 0,
  parameter logic [7:0] FACTOR = alpha_power(POWER)
) (
  input  logic [7:0] a,
  output logic [7:0] product
);

  function automatic logic [7:0] alpha_power(input int power);
    logic [7:0] value;
    value = 8'h01;
    for (int step = 0; step < power % 255; step++) begin
      value = {value[6:0], 1'b0} ^ (value[7] ? 8'h1D : 8'h00);
    end
    return value;
  endfunction

  // Row b holds bit b of FACTOR * x^i for every input bit i
  function automatic logic [7:0][7:0] factor_rows(input logic [7:0] factor);
    logic [7:0]      column;
    logic [7:0][7:0] rows;
    column = factor;
    for (int i = 0; i < 8; i++) begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        rows[bit_index][i] = column[bit_index];
      end
      column = {column[6:0], 1'b0} ^ (column[7] ? 8'h1D : 8'h00);
    end
    return rows;
  endfunction

  localparam logic [7:0][7:0] ROWS = factor_rows(FACTOR);

  always_comb begin
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      product[bit_index] = ^(a & ROWS[bit_index]);
    end
  end

endmodule
