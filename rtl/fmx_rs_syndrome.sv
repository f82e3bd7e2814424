// RS syndrome accumulator

module fmx_rs_syndrome (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             valid,
  input  logic             first,
  input  logic [23:0]      word,
  output logic [15:0][7:0] syndrome
);

  logic [15:0][7:0] shifted;
  logic [15:0][7:0] first_term;
  logic [15:0][7:0] second_term;

  // Step Horner's rule by the three symbols of a word
  for (genvar j = 0; j < 16; j++) begin : g_syndrome
    fmx_gf_cmul #(.POWER(3 * j)) u_shift (
      .a       (syndrome[j]),
      .product (shifted[j])
    );
    fmx_gf_cmul #(.POWER(2 * j)) u_first (
      .a       (word[23:16]),
      .product (first_term[j])
    );
    fmx_gf_cmul #(.POWER(j)) u_second (
      .a       (word[15:8]),
      .product (second_term[j])
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        syndrome[j] <= '0;
      end else if (valid) begin
        syndrome[j] <= (first ? 8'h00 : shifted[j]) ^ first_term[j] ^ second_term[j] ^ word[7:0];
      end
    end
  end

endmodule
