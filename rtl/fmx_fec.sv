// RS codec partition

module fmx_fec #(
  parameter int GF_MULTS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enc_enable,
  input  logic        dec_enable,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic [23:0] enc_in_word,
  input  logic        enc_in_valid,
  input  logic        enc_in_first,
  input  logic        enc_in_sf,
  output logic        enc_in_ready,
  output logic [23:0] enc_out_word,
  output logic        enc_out_valid,
  output logic        enc_out_first,
  output logic        enc_out_sf,
  input  logic        enc_out_ready,
  input  logic [23:0] dec_in_word,
  input  logic        dec_in_valid,
  input  logic        dec_in_first,
  input  logic        dec_in_sf,
  output logic [23:0] dec_out_word,
  output logic        dec_out_valid,
  output logic        dec_out_first,
  output logic        dec_out_last,
  output logic        dec_out_sf,
  output logic        dec_out_fail,
  output logic [3:0]  dec_out_nerr,
  output logic [15:0] dec_out_tail,
  input  logic        dec_flush
);

  logic        enc_clk;
  logic        dec_clk;
  logic        ram_write_enable;
  logic [7:0]  ram_write_address;
  logic [23:0] ram_write_data;
  logic        ram_read_enable;
  logic [7:0]  ram_read_address;
  logic [31:0] ram_read_data;

  // Chains are stitched by the flow
  assign scan_out = '0;

  // Stop the side that the role does not use
  fmx_clk_gate u_enc_gate (
    .clk     (clk),
    .enable  (enc_enable),
    .scan_en (scan_en),
    .gclk    (enc_clk)
  );

  fmx_clk_gate u_dec_gate (
    .clk     (clk),
    .enable  (dec_enable),
    .scan_en (scan_en),
    .gclk    (dec_clk)
  );

  fmx_rsenc u_rsenc (
    .clk           (enc_clk),
    .rst_n         (rst_n),
    .enc_in_word   (enc_in_word),
    .enc_in_valid  (enc_in_valid),
    .enc_in_first  (enc_in_first),
    .enc_in_sf     (enc_in_sf),
    .enc_in_ready  (enc_in_ready),
    .enc_out_word  (enc_out_word),
    .enc_out_valid (enc_out_valid),
    .enc_out_first (enc_out_first),
    .enc_out_sf    (enc_out_sf),
    .enc_out_ready (enc_out_ready)
  );

  fmx_rsdec #(
    .GF_MULTS (GF_MULTS)
  ) u_rsdec (
    .clk               (dec_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .dec_in_word       (dec_in_word),
    .dec_in_valid      (dec_in_valid),
    .dec_in_first      (dec_in_first),
    .dec_in_sf         (dec_in_sf),
    .dec_out_word      (dec_out_word),
    .dec_out_valid     (dec_out_valid),
    .dec_out_first     (dec_out_first),
    .dec_out_last      (dec_out_last),
    .dec_out_sf        (dec_out_sf),
    .dec_out_fail      (dec_out_fail),
    .dec_out_nerr      (dec_out_nerr),
    .dec_out_tail      (dec_out_tail),
    .dec_flush         (dec_flush),
    .ram_write_enable  (ram_write_enable),
    .ram_write_address (ram_write_address),
    .ram_write_data    (ram_write_data),
    .ram_read_enable   (ram_read_enable),
    .ram_read_address  (ram_read_address),
    .ram_read_data     (ram_read_data[23:0])
  );

  // Keep the delay ring in 255 of the 256 words
  fmx_ram_256x32 u_delay_ram (
    .a_clk   (dec_clk),
    .a_rst_n (rst_n),
    .a_en    (ram_write_enable),
    .a_we    (1'b1),
    .a_addr  (ram_write_address),
    .a_wdata ({8'h00, ram_write_data}),
    .a_bm    ('1),
    .a_rdata (),
    .b_clk   (dec_clk),
    .b_rst_n (rst_n),
    .b_en    (ram_read_enable),
    .b_we    (1'b0),
    .b_addr  (ram_read_address),
    .b_wdata ('0),
    .b_bm    ('1),
    .b_rdata (ram_read_data)
  );

endmodule
