// GF(2^8) multiplier

module fmx_gf_mul (
  input  logic [7:0] a,
  input  logic [7:0] b,
  output logic [7:0] product
);

  // Reduce x^8 .. x^14 by the field polynomial 0x11D
  localparam logic [6:0][7:0] FOLD = {8'h13, 8'h87, 8'hCD, 8'hE8, 8'h74, 8'h3A, 8'h1D};

  logic [14:0] wide;

  // Form the carry-less product
  always_comb begin
    for (int k = 0; k < 15; k++) begin
      logic [7:0] terms;
      terms = '0;
      for (int i = 0; i < 8; i++) begin
        if (k - i >= 0 && k - i < 8) begin
          terms[i] = a[i] & b[k - i];
        end
      end
      wide[k] = ^terms;
    end
  end

  // Fold the high terms back into the field
  always_comb begin
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      logic [6:0] high;
      for (int k = 0; k < 7; k++) begin
        high[k] = wide[k + 8] & FOLD[k][bit_index];
      end
      product[bit_index] = wide[bit_index] ^ (^high);
    end
  end

endmodule
