// Chip top with pad ring

module fmx_chip (
  input  wire         core_clk,
  input  wire         line_ref_clk,
  input  wire         vcxo_clk,
  input  wire         rst_n,
  input  wire         test_mode,
  input  wire         scan_en,
  inout  wire [23:0]  pix_data,
  inout  wire         pix_hs,
  inout  wire         pix_vs,
  inout  wire         pix_de,
  inout  wire         pix_clk,
  output wire         vcxo_ctrl,
  inout  wire         i2s_sck,
  inout  wire         i2s_ws,
  inout  wire [3:0]   i2s_sd,
  inout  wire         usb_dp,
  inout  wire         usb_dm,
  output wire         usb_oe_n,
  input  wire         usb_rcv,
  inout  wire [2:0]   gpio,
  inout  wire [23:0]  fiber_data,
  inout  wire         fiber_clk,
  inout  wire [1:0]   ret_data,
  inout  wire         ret_clk,
  input  wire         spi_sclk,
  input  wire         spi_cs_n,
  input  wire         spi_mosi,
  output wire         spi_miso
);

  logic         core_clk_i;
  logic         line_ref_clk_i;
  logic         vcxo_clk_i;
  logic         rst_n_i;
  logic         test_mode_i;
  logic         scan_en_i;
  logic [23:0]  pix_data_i;
  logic [23:0]  pix_data_o;
  logic [23:0]  pix_data_oe;
  logic         pix_hs_i;
  logic         pix_hs_o;
  logic         pix_hs_oe;
  logic         pix_vs_i;
  logic         pix_vs_o;
  logic         pix_vs_oe;
  logic         pix_de_i;
  logic         pix_de_o;
  logic         pix_de_oe;
  logic         pix_clk_i;
  logic         pix_clk_o;
  logic         pix_clk_oe;
  logic         vcxo_ctrl_o;
  logic         i2s_sck_i;
  logic         i2s_sck_o;
  logic         i2s_sck_oe;
  logic         i2s_ws_i;
  logic         i2s_ws_o;
  logic         i2s_ws_oe;
  logic [3:0]   i2s_sd_i;
  logic [3:0]   i2s_sd_o;
  logic [3:0]   i2s_sd_oe;
  logic         usb_dp_i;
  logic         usb_dp_o;
  logic         usb_dp_oe;
  logic         usb_dm_i;
  logic         usb_dm_o;
  logic         usb_dm_oe;
  logic         usb_oe_n_o;
  logic         usb_rcv_i;
  logic [2:0]   gpio_i;
  logic [2:0]   gpio_o;
  logic [2:0]   gpio_oe;
  logic [23:0]  fiber_data_i;
  logic [23:0]  fiber_data_o;
  logic [23:0]  fiber_data_oe;
  logic         fiber_clk_i;
  logic         fiber_clk_o;
  logic         fiber_clk_oe;
  logic [1:0]   ret_data_i;
  logic [1:0]   ret_data_o;
  logic [1:0]   ret_data_oe;
  logic         ret_clk_i;
  logic         ret_clk_o;
  logic         ret_clk_oe;
  logic         spi_sclk_i;
  logic         spi_cs_n_i;
  logic         spi_mosi_i;
  logic         spi_miso_o;

  // Place west pads
  fmx_pad_io #(
    .DRIVE (16)
  ) u_pad_pix_data_0 (
    .pad    (pix_data[0]),
    .c2p    (pix_data_o[0]),
    .c2p_en (pix_data_oe[0]),
    .p2c    (pix_data_i[0])
  );

  fmx_pad_io #(
    .DRIVE (16)
  ) u_pad_pix_data_1 (
    .pad    (pix_data[1]),
    .c2p    (pix_data_o[1]),
    .c2p_en (pix_data_oe[1]),
    .p2c    (pix_data_i[1])
  );

  fmx_pad_io #(
    .DRIVE (16)
  ) u_pad_pix_data_2 (
    .pad    (pix_data[2]),
    .c2p    (pix_data_o[2]),
    .c2p_en (pix_data_oe[2]),
    .p2c    (pix_data_i[2])
  );

  fmx_pad_io #(
    .DRIVE (16)
  ) u_pad_pix_data_3 (
    .pad    (pix_data[3]),
    .c2p    (pix_data_o[3]),
    .c2p_en (pix_data_oe[3]),
    .p2c    (pix_data_i[3])
  );

  fmx_pad_io #(
    .DRIVE (16)
  ) u_pad_pix_data_4 (
    .pad    (pix_data[4]),
    .c2p    (pix_data_o[4]),
    .c2p_en (pix_data_oe[4]),
    .p2c    (pix_data_i[4])
  );

  fmx_pad_io #(
    .DRIVE (16)
  ) u_pad_pix_data_5 (
    .pad    (pix_data[5]),
    .c2p    (pix_data_o[5]),
    .c2p_en (pix_data_oe[5]),
    .p2c    (pix_data_i[5])
  );

  fmx_pad_io #(
    .DRIVE (16)
  ) u_pad_pix_data_6 (
    .pad    (pix_data[6]),
    .c2p    (pix_data_o[6]),
    .c2p_en (pix_data_oe[6]),
    .p2c    (pix_data_i[6])
  );

  fmx_pad_io #(
    .DRIVE (16)
  ) u_pad_pix_data_7 (
    .pad    (pix_data[7]),
    .c2p    (pix_data_o[7]),
    .c2p_en (pix_data_oe[7]),
    .p2c    (pix_data_i[7])
  );

  fmx_pad_io #(
    .DRIVE (16)
  ) u_pad_pix_data_8 (
    .pad    (pix_data[8]),
    .c2p    (pix_data_o[8]),
    .c2p_en (pix_data_oe[8]),
    .p2c    (pix_data_i[8])
  );

  fmx_pad_io #(
    .DRIVE (16)
  ) u_pad_pix_data_9 (
    .pad    (pix_data[9]),
    .c2p    (pix_data_o[9]),
    .c2p_en (pix_data_oe[9]),
    .p2c    (pix_data_i[9])
  );

  fmx_pad_io #(
    .DRIVE (16)
  ) u_pad_pix_data_10 (
    .pad    (pix_data[10]),
    .c2p    (pix_data_o[10]),
    .c2p_en (pix_data_oe[10]),
    .p2c    (pix_data_i[10])
  );

  fmx_pad_io #(
    .DRIVE (16)
  ) u_pad_pix_data_11 (
    .pad    (pix_data[11]),
    .c2p    (pix_data_o[11]),
    .c2p_en (pix_data_oe[11]),
    .p2c    (pix_data_i[11])
  );

  fmx_pad_io #(
    .DRIVE (16)
  ) u_pad_pix_data_12 (
    .pad    (pix_data[12]),
    .c2p    (pix_data_o[12]),
    .c2p_en (pix_data_oe[12]),
    .p2c    (pix_data_i[12])
  );

  fmx_pad_io #(
    .DRIVE (16)
  ) u_pad_pix_data_13 (
    .pad    (pix_data[13]),
    .c2p    (pix_data_o[13]),
    .c2p_en (pix_data_oe[13]),
    .p2c    (pix_data_i[13])
  );

  fmx_pad_io #(
    .DRIVE (16)
  ) u_pad_pix_data_14 (
    .pad    (pix_data[14]),
    .c2p    (pix_data_o[14]),
    .c2p_en (pix_data_oe[14]),
    .p2c    (pix_data_i[14])
  );

  fmx_pad_io #(
    .DRIVE (16)
  ) u_pad_pix_data_15 (
    .pad    (pix_data[15]),
    .c2p    (pix_data_o[15]),
    .c2p_en (pix_data_oe[15]),
    .p2c    (pix_data_i[15])
  );

  fmx_pad_io #(
    .DRIVE (16)
  ) u_pad_pix_data_16 (
    .pad    (pix_data[16]),
    .c2p    (pix_data_o[16]),
    .c2p_en (pix_data_oe[16]),
    .p2c    (pix_data_i[16])
  );

  fmx_pad_io #(
    .DRIVE (16)
  ) u_pad_pix_data_17 (
    .pad    (pix_data[17]),
    .c2p    (pix_data_o[17]),
    .c2p_en (pix_data_oe[17]),
    .p2c    (pix_data_i[17])
  );

  fmx_pad_io #(
    .DRIVE (16)
  ) u_pad_pix_data_18 (
    .pad    (pix_data[18]),
    .c2p    (pix_data_o[18]),
    .c2p_en (pix_data_oe[18]),
    .p2c    (pix_data_i[18])
  );

  fmx_pad_io #(
    .DRIVE (16)
  ) u_pad_pix_data_19 (
    .pad    (pix_data[19]),
    .c2p    (pix_data_o[19]),
    .c2p_en (pix_data_oe[19]),
    .p2c    (pix_data_i[19])
  );

  fmx_pad_io #(
    .DRIVE (16)
  ) u_pad_pix_data_20 (
    .pad    (pix_data[20]),
    .c2p    (pix_data_o[20]),
    .c2p_en (pix_data_oe[20]),
    .p2c    (pix_data_i[20])
  );

  fmx_pad_vdd u_pad_vdd_w ();
  fmx_pad_vss u_pad_vss_w ();
  fmx_pad_iovdd u_pad_iovdd_w ();

  // Place north pads
  fmx_pad_in u_pad_core_clk (
    .pad (core_clk),
    .p2c (core_clk_i)
  );

  fmx_pad_io #(
    .DRIVE (16)
  ) u_pad_pix_data_21 (
    .pad    (pix_data[21]),
    .c2p    (pix_data_o[21]),
    .c2p_en (pix_data_oe[21]),
    .p2c    (pix_data_i[21])
  );

  fmx_pad_io #(
    .DRIVE (16)
  ) u_pad_pix_data_22 (
    .pad    (pix_data[22]),
    .c2p    (pix_data_o[22]),
    .c2p_en (pix_data_oe[22]),
    .p2c    (pix_data_i[22])
  );

  fmx_pad_io #(
    .DRIVE (16)
  ) u_pad_pix_data_23 (
    .pad    (pix_data[23]),
    .c2p    (pix_data_o[23]),
    .c2p_en (pix_data_oe[23]),
    .p2c    (pix_data_i[23])
  );

  fmx_pad_io #(
    .DRIVE (16)
  ) u_pad_pix_hs (
    .pad    (pix_hs),
    .c2p    (pix_hs_o),
    .c2p_en (pix_hs_oe),
    .p2c    (pix_hs_i)
  );

  fmx_pad_io #(
    .DRIVE (16)
  ) u_pad_pix_vs (
    .pad    (pix_vs),
    .c2p    (pix_vs_o),
    .c2p_en (pix_vs_oe),
    .p2c    (pix_vs_i)
  );

  fmx_pad_io #(
    .DRIVE (16)
  ) u_pad_pix_de (
    .pad    (pix_de),
    .c2p    (pix_de_o),
    .c2p_en (pix_de_oe),
    .p2c    (pix_de_i)
  );

  fmx_pad_io #(
    .DRIVE (16)
  ) u_pad_pix_clk (
    .pad    (pix_clk),
    .c2p    (pix_clk_o),
    .c2p_en (pix_clk_oe),
    .p2c    (pix_clk_i)
  );

  fmx_pad_in u_pad_vcxo_clk (
    .pad (vcxo_clk),
    .p2c (vcxo_clk_i)
  );

  fmx_pad_out u_pad_vcxo_ctrl (
    .pad (vcxo_ctrl),
    .c2p (vcxo_ctrl_o)
  );

  fmx_pad_io #(
    .DRIVE (16)
  ) u_pad_i2s_sck (
    .pad    (i2s_sck),
    .c2p    (i2s_sck_o),
    .c2p_en (i2s_sck_oe),
    .p2c    (i2s_sck_i)
  );

  fmx_pad_io #(
    .DRIVE (16)
  ) u_pad_i2s_ws (
    .pad    (i2s_ws),
    .c2p    (i2s_ws_o),
    .c2p_en (i2s_ws_oe),
    .p2c    (i2s_ws_i)
  );

  fmx_pad_io #(
    .DRIVE (16)
  ) u_pad_i2s_sd_0 (
    .pad    (i2s_sd[0]),
    .c2p    (i2s_sd_o[0]),
    .c2p_en (i2s_sd_oe[0]),
    .p2c    (i2s_sd_i[0])
  );

  fmx_pad_io #(
    .DRIVE (16)
  ) u_pad_i2s_sd_1 (
    .pad    (i2s_sd[1]),
    .c2p    (i2s_sd_o[1]),
    .c2p_en (i2s_sd_oe[1]),
    .p2c    (i2s_sd_i[1])
  );

  fmx_pad_io #(
    .DRIVE (16)
  ) u_pad_i2s_sd_2 (
    .pad    (i2s_sd[2]),
    .c2p    (i2s_sd_o[2]),
    .c2p_en (i2s_sd_oe[2]),
    .p2c    (i2s_sd_i[2])
  );

  fmx_pad_io #(
    .DRIVE (16)
  ) u_pad_i2s_sd_3 (
    .pad    (i2s_sd[3]),
    .c2p    (i2s_sd_o[3]),
    .c2p_en (i2s_sd_oe[3]),
    .p2c    (i2s_sd_i[3])
  );

  fmx_pad_io #(
    .DRIVE (16)
  ) u_pad_usb_dp (
    .pad    (usb_dp),
    .c2p    (usb_dp_o),
    .c2p_en (usb_dp_oe),
    .p2c    (usb_dp_i)
  );

  fmx_pad_io #(
    .DRIVE (16)
  ) u_pad_usb_dm (
    .pad    (usb_dm),
    .c2p    (usb_dm_o),
    .c2p_en (usb_dm_oe),
    .p2c    (usb_dm_i)
  );

  fmx_pad_out u_pad_usb_oe_n (
    .pad (usb_oe_n),
    .c2p (usb_oe_n_o)
  );

  fmx_pad_in u_pad_usb_rcv (
    .pad (usb_rcv),
    .p2c (usb_rcv_i)
  );

  fmx_pad_io #(
    .DRIVE (16)
  ) u_pad_gpio_0 (
    .pad    (gpio[0]),
    .c2p    (gpio_o[0]),
    .c2p_en (gpio_oe[0]),
    .p2c    (gpio_i[0])
  );

  fmx_pad_vdd u_pad_vdd_n ();
  fmx_pad_vss u_pad_vss_n ();
  fmx_pad_iovss u_pad_iovss_n ();

  // Place east pads
  fmx_pad_io #(
    .DRIVE (30)
  ) u_pad_fiber_data_0 (
    .pad    (fiber_data[0]),
    .c2p    (fiber_data_o[0]),
    .c2p_en (fiber_data_oe[0]),
    .p2c    (fiber_data_i[0])
  );

  fmx_pad_io #(
    .DRIVE (30)
  ) u_pad_fiber_data_1 (
    .pad    (fiber_data[1]),
    .c2p    (fiber_data_o[1]),
    .c2p_en (fiber_data_oe[1]),
    .p2c    (fiber_data_i[1])
  );

  fmx_pad_io #(
    .DRIVE (30)
  ) u_pad_fiber_data_2 (
    .pad    (fiber_data[2]),
    .c2p    (fiber_data_o[2]),
    .c2p_en (fiber_data_oe[2]),
    .p2c    (fiber_data_i[2])
  );

  fmx_pad_io #(
    .DRIVE (30)
  ) u_pad_fiber_data_3 (
    .pad    (fiber_data[3]),
    .c2p    (fiber_data_o[3]),
    .c2p_en (fiber_data_oe[3]),
    .p2c    (fiber_data_i[3])
  );

  fmx_pad_io #(
    .DRIVE (30)
  ) u_pad_fiber_data_4 (
    .pad    (fiber_data[4]),
    .c2p    (fiber_data_o[4]),
    .c2p_en (fiber_data_oe[4]),
    .p2c    (fiber_data_i[4])
  );

  fmx_pad_io #(
    .DRIVE (30)
  ) u_pad_fiber_data_5 (
    .pad    (fiber_data[5]),
    .c2p    (fiber_data_o[5]),
    .c2p_en (fiber_data_oe[5]),
    .p2c    (fiber_data_i[5])
  );

  fmx_pad_io #(
    .DRIVE (30)
  ) u_pad_fiber_data_6 (
    .pad    (fiber_data[6]),
    .c2p    (fiber_data_o[6]),
    .c2p_en (fiber_data_oe[6]),
    .p2c    (fiber_data_i[6])
  );

  fmx_pad_io #(
    .DRIVE (30)
  ) u_pad_fiber_data_7 (
    .pad    (fiber_data[7]),
    .c2p    (fiber_data_o[7]),
    .c2p_en (fiber_data_oe[7]),
    .p2c    (fiber_data_i[7])
  );

  fmx_pad_io #(
    .DRIVE (30)
  ) u_pad_fiber_data_8 (
    .pad    (fiber_data[8]),
    .c2p    (fiber_data_o[8]),
    .c2p_en (fiber_data_oe[8]),
    .p2c    (fiber_data_i[8])
  );

  fmx_pad_io #(
    .DRIVE (30)
  ) u_pad_fiber_data_9 (
    .pad    (fiber_data[9]),
    .c2p    (fiber_data_o[9]),
    .c2p_en (fiber_data_oe[9]),
    .p2c    (fiber_data_i[9])
  );

  fmx_pad_io #(
    .DRIVE (30)
  ) u_pad_fiber_data_10 (
    .pad    (fiber_data[10]),
    .c2p    (fiber_data_o[10]),
    .c2p_en (fiber_data_oe[10]),
    .p2c    (fiber_data_i[10])
  );

  fmx_pad_io #(
    .DRIVE (30)
  ) u_pad_fiber_data_11 (
    .pad    (fiber_data[11]),
    .c2p    (fiber_data_o[11]),
    .c2p_en (fiber_data_oe[11]),
    .p2c    (fiber_data_i[11])
  );

  fmx_pad_io #(
    .DRIVE (30)
  ) u_pad_fiber_data_12 (
    .pad    (fiber_data[12]),
    .c2p    (fiber_data_o[12]),
    .c2p_en (fiber_data_oe[12]),
    .p2c    (fiber_data_i[12])
  );

  fmx_pad_io #(
    .DRIVE (30)
  ) u_pad_fiber_data_13 (
    .pad    (fiber_data[13]),
    .c2p    (fiber_data_o[13]),
    .c2p_en (fiber_data_oe[13]),
    .p2c    (fiber_data_i[13])
  );

  fmx_pad_io #(
    .DRIVE (30)
  ) u_pad_fiber_data_14 (
    .pad    (fiber_data[14]),
    .c2p    (fiber_data_o[14]),
    .c2p_en (fiber_data_oe[14]),
    .p2c    (fiber_data_i[14])
  );

  fmx_pad_io #(
    .DRIVE (30)
  ) u_pad_fiber_data_15 (
    .pad    (fiber_data[15]),
    .c2p    (fiber_data_o[15]),
    .c2p_en (fiber_data_oe[15]),
    .p2c    (fiber_data_i[15])
  );

  fmx_pad_io #(
    .DRIVE (30)
  ) u_pad_fiber_data_16 (
    .pad    (fiber_data[16]),
    .c2p    (fiber_data_o[16]),
    .c2p_en (fiber_data_oe[16]),
    .p2c    (fiber_data_i[16])
  );

  fmx_pad_io #(
    .DRIVE (30)
  ) u_pad_fiber_data_17 (
    .pad    (fiber_data[17]),
    .c2p    (fiber_data_o[17]),
    .c2p_en (fiber_data_oe[17]),
    .p2c    (fiber_data_i[17])
  );

  fmx_pad_io #(
    .DRIVE (30)
  ) u_pad_fiber_data_18 (
    .pad    (fiber_data[18]),
    .c2p    (fiber_data_o[18]),
    .c2p_en (fiber_data_oe[18]),
    .p2c    (fiber_data_i[18])
  );

  fmx_pad_io #(
    .DRIVE (30)
  ) u_pad_fiber_data_19 (
    .pad    (fiber_data[19]),
    .c2p    (fiber_data_o[19]),
    .c2p_en (fiber_data_oe[19]),
    .p2c    (fiber_data_i[19])
  );

  fmx_pad_io #(
    .DRIVE (30)
  ) u_pad_fiber_data_20 (
    .pad    (fiber_data[20]),
    .c2p    (fiber_data_o[20]),
    .c2p_en (fiber_data_oe[20]),
    .p2c    (fiber_data_i[20])
  );

  fmx_pad_vdd u_pad_vdd_e ();
  fmx_pad_vss u_pad_vss_e ();
  fmx_pad_iovdd u_pad_iovdd_e ();

  // Place south pads
  fmx_pad_io #(
    .DRIVE (30)
  ) u_pad_fiber_data_21 (
    .pad    (fiber_data[21]),
    .c2p    (fiber_data_o[21]),
    .c2p_en (fiber_data_oe[21]),
    .p2c    (fiber_data_i[21])
  );

  fmx_pad_io #(
    .DRIVE (30)
  ) u_pad_fiber_data_22 (
    .pad    (fiber_data[22]),
    .c2p    (fiber_data_o[22]),
    .c2p_en (fiber_data_oe[22]),
    .p2c    (fiber_data_i[22])
  );

  fmx_pad_io #(
    .DRIVE (30)
  ) u_pad_fiber_data_23 (
    .pad    (fiber_data[23]),
    .c2p    (fiber_data_o[23]),
    .c2p_en (fiber_data_oe[23]),
    .p2c    (fiber_data_i[23])
  );

  fmx_pad_io #(
    .DRIVE (30)
  ) u_pad_fiber_clk (
    .pad    (fiber_clk),
    .c2p    (fiber_clk_o),
    .c2p_en (fiber_clk_oe),
    .p2c    (fiber_clk_i)
  );

  fmx_pad_in u_pad_line_ref_clk (
    .pad (line_ref_clk),
    .p2c (line_ref_clk_i)
  );

  fmx_pad_io #(
    .DRIVE (30)
  ) u_pad_ret_data_0 (
    .pad    (ret_data[0]),
    .c2p    (ret_data_o[0]),
    .c2p_en (ret_data_oe[0]),
    .p2c    (ret_data_i[0])
  );

  fmx_pad_io #(
    .DRIVE (30)
  ) u_pad_ret_data_1 (
    .pad    (ret_data[1]),
    .c2p    (ret_data_o[1]),
    .c2p_en (ret_data_oe[1]),
    .p2c    (ret_data_i[1])
  );

  fmx_pad_io #(
    .DRIVE (30)
  ) u_pad_ret_clk (
    .pad    (ret_clk),
    .c2p    (ret_clk_o),
    .c2p_en (ret_clk_oe),
    .p2c    (ret_clk_i)
  );

  fmx_pad_in u_pad_spi_sclk (
    .pad (spi_sclk),
    .p2c (spi_sclk_i)
  );

  fmx_pad_in u_pad_spi_cs_n (
    .pad (spi_cs_n),
    .p2c (spi_cs_n_i)
  );

  fmx_pad_in u_pad_spi_mosi (
    .pad (spi_mosi),
    .p2c (spi_mosi_i)
  );

  fmx_pad_out u_pad_spi_miso (
    .pad (spi_miso),
    .c2p (spi_miso_o)
  );

  fmx_pad_in u_pad_rst_n (
    .pad (rst_n),
    .p2c (rst_n_i)
  );

  fmx_pad_in u_pad_test_mode (
    .pad (test_mode),
    .p2c (test_mode_i)
  );

  fmx_pad_in u_pad_scan_en (
    .pad (scan_en),
    .p2c (scan_en_i)
  );

  fmx_pad_io #(
    .DRIVE (16)
  ) u_pad_gpio_1 (
    .pad    (gpio[1]),
    .c2p    (gpio_o[1]),
    .c2p_en (gpio_oe[1]),
    .p2c    (gpio_i[1])
  );

  fmx_pad_io #(
    .DRIVE (16)
  ) u_pad_gpio_2 (
    .pad    (gpio[2]),
    .c2p    (gpio_o[2]),
    .c2p_en (gpio_oe[2]),
    .p2c    (gpio_i[2])
  );

  fmx_pad_vdd u_pad_vdd_s ();
  fmx_pad_vss u_pad_vss_s ();
  fmx_pad_iovdd u_pad_iovdd_s0 ();
  fmx_pad_iovdd u_pad_iovdd_s1 ();
  fmx_pad_iovss u_pad_iovss_s0 ();
  fmx_pad_iovss u_pad_iovss_s1 ();
  fmx_pad_iovss u_pad_iovss_s2 ();

  // Connect the core
  fmx_core u_core (
    .core_clk_i     (core_clk_i),
    .line_ref_clk_i (line_ref_clk_i),
    .vcxo_clk_i     (vcxo_clk_i),
    .rst_n_i        (rst_n_i),
    .test_mode_i    (test_mode_i),
    .scan_en_i      (scan_en_i),
    .pix_data_i     (pix_data_i),
    .pix_data_o     (pix_data_o),
    .pix_data_oe    (pix_data_oe),
    .pix_hs_i       (pix_hs_i),
    .pix_hs_o       (pix_hs_o),
    .pix_hs_oe      (pix_hs_oe),
    .pix_vs_i       (pix_vs_i),
    .pix_vs_o       (pix_vs_o),
    .pix_vs_oe      (pix_vs_oe),
    .pix_de_i       (pix_de_i),
    .pix_de_o       (pix_de_o),
    .pix_de_oe      (pix_de_oe),
    .pix_clk_i      (pix_clk_i),
    .pix_clk_o      (pix_clk_o),
    .pix_clk_oe     (pix_clk_oe),
    .vcxo_ctrl_o    (vcxo_ctrl_o),
    .i2s_sck_i      (i2s_sck_i),
    .i2s_sck_o      (i2s_sck_o),
    .i2s_sck_oe     (i2s_sck_oe),
    .i2s_ws_i       (i2s_ws_i),
    .i2s_ws_o       (i2s_ws_o),
    .i2s_ws_oe      (i2s_ws_oe),
    .i2s_sd_i       (i2s_sd_i),
    .i2s_sd_o       (i2s_sd_o),
    .i2s_sd_oe      (i2s_sd_oe),
    .usb_dp_i       (usb_dp_i),
    .usb_dp_o       (usb_dp_o),
    .usb_dp_oe      (usb_dp_oe),
    .usb_dm_i       (usb_dm_i),
    .usb_dm_o       (usb_dm_o),
    .usb_dm_oe      (usb_dm_oe),
    .usb_oe_n_o     (usb_oe_n_o),
    .usb_rcv_i      (usb_rcv_i),
    .gpio_i         (gpio_i),
    .gpio_o         (gpio_o),
    .gpio_oe        (gpio_oe),
    .fiber_data_i   (fiber_data_i),
    .fiber_data_o   (fiber_data_o),
    .fiber_data_oe  (fiber_data_oe),
    .fiber_clk_i    (fiber_clk_i),
    .fiber_clk_o    (fiber_clk_o),
    .fiber_clk_oe   (fiber_clk_oe),
    .ret_data_i     (ret_data_i),
    .ret_data_o     (ret_data_o),
    .ret_data_oe    (ret_data_oe),
    .ret_clk_i      (ret_clk_i),
    .ret_clk_o      (ret_clk_o),
    .ret_clk_oe     (ret_clk_oe),
    .spi_sclk_i     (spi_sclk_i),
    .spi_cs_n_i     (spi_cs_n_i),
    .spi_mosi_i     (spi_mosi_i),
    .spi_miso_o     (spi_miso_o)
  );

endmodule
