// Chip smoke test through the pads

`timescale 1ns / 1ps

module smoke_tb;

  localparam real CORE_HALF = 4.237;
  localparam real LINE_HALF = 5.0;
  localparam real VCXO_HALF = 6.734;

  logic core_clk = 1'b0;
  logic line_ref_clk = 1'b0;
  logic vcxo_clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic usb_rcv = 1'b0;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  wire  spi_miso;
  wire  vcxo_ctrl;
  wire  usb_oe_n;

  wire [23:0] pix_data;
  wire        pix_hs;
  wire        pix_vs;
  wire        pix_de;
  wire        pix_clk;
  wire        i2s_sck;
  wire        i2s_ws;
  wire [3:0]  i2s_sd;
  wire        usb_dp;
  wire        usb_dm;
  wire [2:0]  gpio;
  wire [23:0] fiber_data;
  wire        fiber_clk;
  wire [1:0]  ret_data;
  wire        ret_clk;

  localparam logic [66:0] PIXEL_PADS = {28'hFFF_FFFF, 39'd0};
  localparam int PIX_CLK_PAD = 39;
  localparam logic [66:0] SCAN_OUT_PADS = {47'd0, 16'hFFFF, 4'd0};

  realtime sclk_half = 50ns;
  int passed = 0;
  int failed = 0;

  // Pull every bidirectional pad high
  // A pad that reads 0 or toggles is driven by the chip.
  assign (weak0, weak1) pix_data = '1;
  assign (weak0, weak1) pix_hs = 1'b1;
  assign (weak0, weak1) pix_vs = 1'b1;
  assign (weak0, weak1) pix_de = 1'b1;
  assign (weak0, weak1) pix_clk = 1'b1;
  assign (weak0, weak1) i2s_sck = 1'b1;
  assign (weak0, weak1) i2s_ws = 1'b1;
  assign (weak0, weak1) i2s_sd = '1;
  assign (weak0, weak1) usb_dp = 1'b1;
  assign (weak0, weak1) usb_dm = 1'b1;
  assign (weak0, weak1) gpio = '1;
  assign (weak0, weak1) fiber_data = '1;
  assign (weak0, weak1) fiber_clk = 1'b1;
  assign (weak0, weak1) ret_data = '1;
  assign (weak0, weak1) ret_clk = 1'b1;

  fmx_chip dut (
    .core_clk     (core_clk),
    .line_ref_clk (line_ref_clk),
    .vcxo_clk     (vcxo_clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .pix_data     (pix_data),
    .pix_hs       (pix_hs),
    .pix_vs       (pix_vs),
    .pix_de       (pix_de),
    .pix_clk      (pix_clk),
    .vcxo_ctrl    (vcxo_ctrl),
    .i2s_sck      (i2s_sck),
    .i2s_ws       (i2s_ws),
    .i2s_sd       (i2s_sd),
    .usb_dp       (usb_dp),
    .usb_dm       (usb_dm),
    .usb_oe_n     (usb_oe_n),
    .usb_rcv      (usb_rcv),
    .gpio         (gpio),
    .fiber_data   (fiber_data),
    .fiber_clk    (fiber_clk),
    .ret_data     (ret_data),
    .ret_clk      (ret_clk),
    .spi_sclk     (spi_sclk),
    .spi_cs_n     (spi_cs_n),
    .spi_mosi     (spi_mosi),
    .spi_miso     (spi_miso)
  );

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(LINE_HALF) line_ref_clk = ~line_ref_clk;
  always #(VCXO_HALF) vcxo_clk = ~vcxo_clk;

  // Stop a hung run
  initial begin
    #2ms;
    $display("smoke: watchdog expired");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "watchdog");
  end

  task automatic check(input string name, input logic [31:0] got, input logic [31:0] want);
    if (got === want) begin
      passed++;
      $display("smoke: pass %s (0x%08h)", name, got);
    end else begin
      failed++;
      $display("smoke: FAIL %s: got 0x%08h, want 0x%08h", name, got, want);
    end
  endtask

  // Shift one SPI frame, mode 0
  task automatic spi_frame(input logic read, input logic [6:0] addr, input logic [31:0] wdata, input int bits,
                           output logic [31:0] rdata);
    logic [39:0] frame;
    frame = {read, addr, wdata};
    rdata = '0;
    spi_cs_n = 1'b0;
    #(sclk_half);
    for (int i = 0; i < bits; i++) begin
      spi_mosi = frame[39 - i];
      #(sclk_half);
      spi_sclk = 1'b1;
      if (i >= 8) begin
        rdata = {rdata[30:0], spi_miso};
      end
      #(sclk_half);
      spi_sclk = 1'b0;
    end
    #(sclk_half);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(2 * sclk_half);
  endtask

  task automatic reg_write(input logic [6:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    spi_frame(1'b0, addr, data, 40, unused);
  endtask

  task automatic reg_read(input logic [6:0] addr, output logic [31:0] data);
    spi_frame(1'b1, addr, 32'd0, 40, data);
  endtask

  task automatic expect_reg(input string name, input logic [6:0] addr, input logic [31:0] want);
    logic [31:0] value;
    reg_read(addr, value);
    check(name, value, want);
  endtask

  // Sample pads and collect those seen low
  task automatic count_driven(output int driven, output logic [66:0] seen_low);
    logic [66:0] pads;
    seen_low = '0;
    for (int t = 0; t < 200; t++) begin
      #3.1;
      pads = {pix_data, pix_hs, pix_vs, pix_de, pix_clk, i2s_sck, i2s_ws, i2s_sd, usb_dp, usb_dm, gpio,
              fiber_data, fiber_clk, ret_data, ret_clk};
      seen_low |= ~pads;
    end
    driven = $countones(seen_low);
  endtask

  initial begin
    logic [31:0] value;
    logic [66:0] low;
    int driven;

    $display("smoke: reset");
    #100;
    rst_n = 1'b1;
    #200;

    $display("smoke: pads after reset");
    count_driven(driven, low);
    check("bidirectional pads undriven after reset", driven, 0);

    $display("smoke: reset values");
    expect_reg("ID", 7'h00, 32'h464D_5808);
    expect_reg("CTRL reset", 7'h01, 32'h0000_0000);
    expect_reg("OE reset", 7'h02, 32'h0000_0000);
    expect_reg("GPIO_DIR reset", 7'h03, 32'h0000_0000);
    expect_reg("RESET reset", 7'h04, 32'h0000_0000);
    expect_reg("LOOP reset", 7'h06, 32'h0200_0810);
    expect_reg("AUDIO reset", 7'h07, 32'h0000_0020);
    expect_reg("unmapped 0x09", 7'h09, 32'h0000_0000);
    expect_reg("unmapped 0x7F", 7'h7F, 32'h0000_0000);

    $display("smoke: writes and read-back");
    reg_write(7'h02, 32'hFFFF_FFFF);
    expect_reg("OE write", 7'h02, 32'h0000_001F);
    reg_write(7'h02, 32'h0000_0000);
    reg_write(7'h03, 32'h0000_0005);
    expect_reg("GPIO_DIR write", 7'h03, 32'h0000_0005);
    reg_write(7'h03, 32'h0000_0000);
    reg_write(7'h04, 32'h0000_000A);
    expect_reg("RESET write", 7'h04, 32'h0000_000A);
    reg_write(7'h04, 32'h0000_0000);
    reg_write(7'h06, 32'hF123_4567);
    expect_reg("LOOP write", 7'h06, 32'h0123_4567);
    reg_write(7'h07, 32'h1234_56AB);
    expect_reg("AUDIO write", 7'h07, 32'h0000_00AB);
    reg_write(7'h00, 32'h1234_5678);
    expect_reg("ID ignores writes", 7'h00, 32'h464D_5808);
    reg_write(7'h0C, 32'h0000_00FF);
    expect_reg("unmapped write ignored", 7'h0C, 32'h0000_0000);

    $display("smoke: role changes only while stopped");
    reg_write(7'h01, 32'h0000_0006);
    expect_reg("CTRL role and source", 7'h01, 32'h0000_0006);
    reg_write(7'h01, 32'h0000_0007);
    expect_reg("CTRL run", 7'h01, 32'h0000_0007);
    reg_write(7'h01, 32'h0000_0001);
    expect_reg("CTRL role kept while running", 7'h01, 32'h0000_0007);
    reg_write(7'h01, 32'h0000_0000);
    expect_reg("CTRL stop keeps role", 7'h01, 32'h0000_0006);

    $display("smoke: aborted frame");
    spi_frame(1'b0, 7'h03, 32'h0000_0007, 30, value);
    expect_reg("aborted write ignored", 7'h03, 32'h0000_0000);

    $display("smoke: receive role drives the pixel clock");
    reg_write(7'h02, 32'h0000_0001);
    count_driven(driven, low);
    check("pix_clk driven with OE.pix in receive", 32'(low[PIX_CLK_PAD]), 32'd1);
    check("only pixel pads driven", 32'(|(low & ~PIXEL_PADS)), 32'd0);

    $display("smoke: test mode");
    test_mode = 1'b1;
    reg_write(7'h02, 32'h0000_001F);
    count_driven(driven, low);
    check("test mode drives fiber_data[15:0] only", 32'(low == SCAN_OUT_PADS), 32'd1);
    test_mode = 1'b0;
    reg_write(7'h02, 32'h0000_0000);
    reg_write(7'h01, 32'h0000_0000);

    $display("smoke: SCLK high and low for 40 ns");
    sclk_half = 40ns;
    expect_reg("ID at 40 ns", 7'h00, 32'h464D_5808);
    reg_write(7'h06, 32'h0A5A_C3E1);
    expect_reg("LOOP at 40 ns", 7'h06, 32'h0A5A_C3E1);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
