// Four-state reset check of the chip

`timescale 1ns / 1ps

module xcheck_tb;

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

  logic role = 1'b0;
  logic board_on = 1'b0;
  logic line_clk = 1'b0;
  logic pixel_clk = 1'b0;

  int passed = 0;
  int failed = 0;

  // Drive the pins that the role leaves as inputs, as the board does
  // Until a role is running every pad floats, so that the first checks see the chip alone.
  assign pix_data = (board_on && !role) ? 24'd0 : 'z;
  assign pix_hs = (board_on && !role) ? 1'b0 : 1'bz;
  assign pix_vs = (board_on && !role) ? 1'b0 : 1'bz;
  assign pix_de = (board_on && !role) ? 1'b0 : 1'bz;
  assign pix_clk = (board_on && !role) ? pixel_clk : 1'bz;
  assign i2s_sck = (board_on && !role) ? 1'b0 : 1'bz;
  assign i2s_ws = (board_on && !role) ? 1'b0 : 1'bz;
  assign i2s_sd = (board_on && !role) ? 4'd0 : 'z;
  assign ret_data = (board_on && !role) ? 2'd0 : 'z;
  assign ret_clk = (board_on && !role) ? line_clk : 1'bz;
  assign fiber_data = (board_on && role) ? 24'd0 : 'z;
  assign fiber_clk = (board_on && role) ? line_clk : 1'bz;
  assign usb_dp = (board_on && usb_oe_n) ? 1'b1 : 1'bz;
  assign usb_dm = (board_on && usb_oe_n) ? 1'b0 : 1'bz;
  assign gpio = board_on ? 3'd0 : 'z;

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
  always #(LINE_HALF) line_clk = ~line_clk;
  always #(VCXO_HALF) pixel_clk = ~pixel_clk;

  task automatic check_known(input string name, input logic [63:0] value);
    if (^value === 1'bx) begin
      failed++;
      $display("xcheck: FAIL %s is unknown (%b)", name, value);
    end else begin
      passed++;
    end
  endtask

  task automatic check_floating(input string name, input logic [63:0] value, input int width);
    logic bad;
    bad = 1'b0;
    for (int i = 0; i < width; i++) begin
      if (value[i] !== 1'bz) begin
        bad = 1'b1;
      end
    end
    if (bad) begin
      failed++;
      $display("xcheck: FAIL %s is not released (%b)", name, value[31:0]);
    end else begin
      passed++;
    end
  endtask

  task automatic check_no_x(input string name, input logic [63:0] value, input int width);
    logic bad;
    bad = 1'b0;
    for (int i = 0; i < width; i++) begin
      if (value[i] === 1'bx) begin
        bad = 1'b1;
      end
    end
    if (bad) begin
      failed++;
      $display("xcheck: FAIL %s carries an unknown (%b)", name, value[31:0]);
    end else begin
      passed++;
    end
  endtask

  // One SPI frame, mode 0 at 10 MHz, MISO sampled at each rising SCLK edge of the data bits
  task automatic spi_frame(input logic read, input logic [6:0] addr, input logic [31:0] wdata,
                           output logic [31:0] rdata);
    logic [39:0] frame;
    frame = {read, addr, wdata};
    rdata = 'x;
    spi_cs_n = 1'b0;
    #50;
    for (int i = 39; i >= 0; i--) begin
      spi_mosi = frame[i];
      #50;
      spi_sclk = 1'b1;
      if (i < 32) begin
        rdata[i] = spi_miso;
      end
      #50;
      spi_sclk = 1'b0;
    end
    #50;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #100;
  endtask

  task automatic spi_write(input logic [6:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    spi_frame(1'b0, addr, data, unused);
  endtask

  task automatic spi_read(input logic [6:0] addr, output logic [31:0] data);
    spi_frame(1'b1, addr, 32'd0, data);
  endtask

  // Read STATUS: every bit known, lock_lost cleared by rst_n
  task automatic check_status(input string when);
    logic [31:0] status;
    $display("xcheck: reading STATUS %s", when);
    spi_read(7'h05, status);
    check_no_x("STATUS", 64'(status), 32);
    if (status[2] === 1'b0) begin
      passed++;
    end else begin
      failed++;
      $display("xcheck: FAIL STATUS.lock_lost reads %b %s, expected 0", status[2], when);
    end
  endtask

  task automatic check_resets(input string when, input logic [4:0] want);
    logic [4:0] value;
    value = {dut.u_core.rst_core_n, dut.u_core.rst_dp_n, dut.u_core.rst_wide_n, dut.u_core.rst_ret_n,
             dut.u_core.rst_pix_n};
    if (value === want) begin
      passed++;
    end else begin
      failed++;
      $display("xcheck: FAIL domain resets %b in %s, expected %b", value, when, want);
    end
  endtask

  // Check that register requests leave the reset synchronizers alone
  task automatic check_synchronizers(input string when);
    logic [3:0] value;
    value = {dut.u_core.u_clk_rst.u_rst_dp.stage2_q, dut.u_core.u_clk_rst.u_rst_wide.stage2_q,
             dut.u_core.u_clk_rst.u_rst_ret.stage2_q, dut.u_core.u_clk_rst.u_rst_pix.stage2_q};
    if (value === 4'b1111) begin
      passed++;
    end else begin
      failed++;
      $display("xcheck: FAIL synchronizer flops %b in %s, expected 1111", value, when);
    end
  endtask

  // Check that every pad is 0, 1 or released
  task automatic check_pads_known(input string when);
    $display("xcheck: checking %s", when);
    check_no_x("pix_data", 64'(pix_data), 24);
    check_no_x("pixel syncs and clock", 64'({pix_hs, pix_vs, pix_de, pix_clk}), 4);
    check_no_x("i2s", 64'({i2s_sck, i2s_ws, i2s_sd}), 6);
    check_no_x("usb", 64'({usb_dp, usb_dm, usb_oe_n}), 3);
    check_no_x("gpio", 64'(gpio), 3);
    check_no_x("fiber_data", 64'(fiber_data), 24);
    check_no_x("fiber_clk", 64'(fiber_clk), 1);
    check_no_x("return link", 64'({ret_data, ret_clk}), 3);
    check_no_x("spi_miso and vcxo_ctrl", 64'({spi_miso, vcxo_ctrl}), 2);
    check_known("domain resets", 64'({dut.u_core.rst_core_n, dut.u_core.rst_dp_n, dut.u_core.rst_wide_n,
                                       dut.u_core.rst_ret_n, dut.u_core.rst_pix_n}));
  endtask

  // Check pads and controls at one moment
  task automatic check_all(input string when);
    $display("xcheck: checking %s", when);
    check_floating("pix_data", 64'(pix_data), 24);
    check_floating("pix_hs", 64'(pix_hs), 1);
    check_floating("pix_vs", 64'(pix_vs), 1);
    check_floating("pix_de", 64'(pix_de), 1);
    check_floating("pix_clk", 64'(pix_clk), 1);
    check_floating("i2s_sck", 64'(i2s_sck), 1);
    check_floating("i2s_ws", 64'(i2s_ws), 1);
    check_floating("i2s_sd", 64'(i2s_sd), 4);
    check_floating("usb_dp", 64'(usb_dp), 1);
    check_floating("usb_dm", 64'(usb_dm), 1);
    check_floating("gpio", 64'(gpio), 3);
    check_floating("fiber_data", 64'(fiber_data), 24);
    check_floating("fiber_clk", 64'(fiber_clk), 1);
    check_floating("ret_data", 64'(ret_data), 2);
    check_floating("ret_clk", 64'(ret_clk), 1);
    check_known("spi_miso", 64'(spi_miso));
    check_known("usb_oe_n", 64'(usb_oe_n));
    check_known("vcxo_ctrl", 64'(vcxo_ctrl));
    check_known("ctrl_run", 64'(dut.u_core.ctrl_run));
    check_known("ctrl_role", 64'(dut.u_core.ctrl_role));
    check_known("ctrl_pix_src", 64'(dut.u_core.ctrl_pix_src));
    check_known("oe bits", 64'({dut.u_core.oe_pix, dut.u_core.oe_fiber, dut.u_core.oe_ret, dut.u_core.oe_i2s,
                                 dut.u_core.oe_usb}));
    check_known("gpio_dir", 64'(dut.u_core.gpio_dir));
    check_known("reset requests", 64'({dut.u_core.rst_req_pix, dut.u_core.rst_req_wide, dut.u_core.rst_req_ret,
                                        dut.u_core.rst_req_dp}));
    check_known("loop settings", 64'({dut.u_core.loop_kp, dut.u_core.loop_ki, dut.u_core.loop_setpoint}));
    check_known("aud_setpoint", 64'(dut.u_core.aud_setpoint));
    check_known("domain resets", 64'({dut.u_core.rst_core_n, dut.u_core.rst_dp_n, dut.u_core.rst_wide_n,
                                       dut.u_core.rst_ret_n, dut.u_core.rst_pix_n}));
    check_known("output enables", 64'({dut.u_core.pix_data_oe, dut.u_core.fiber_data_oe}));
    check_known("other enables", 64'({dut.u_core.pix_hs_oe, dut.u_core.pix_vs_oe, dut.u_core.pix_de_oe,
                                       dut.u_core.pix_clk_oe, dut.u_core.i2s_sck_oe, dut.u_core.i2s_ws_oe,
                                       dut.u_core.i2s_sd_oe, dut.u_core.usb_dp_oe, dut.u_core.usb_dm_oe,
                                       dut.u_core.gpio_oe, dut.u_core.fiber_clk_oe, dut.u_core.ret_data_oe,
                                       dut.u_core.ret_clk_oe}));
  endtask

  initial begin
    $display("xcheck: reset asserted");
    #60;
    check_all("during reset");
    rst_n = 1'b1;
    $display("xcheck: reset released");
    #1000;
    check_all("1 us after reset");
    #4000;
    check_all("5 us after reset");
    check_status("after reset");

    $display("xcheck: receive role running");
    board_on = 1'b1;
    role = 1'b1;
    spi_write(7'h01, 32'h0000_0006);
    spi_write(7'h01, 32'h0000_0007);
    spi_write(7'h02, 32'h0000_001D);
    #5000;
    check_pads_known("receive, outputs enabled");

    $display("xcheck: transmit role running");
    spi_write(7'h02, 32'h0000_0000);
    spi_write(7'h01, 32'h0000_0006);
    role = 1'b0;
    spi_write(7'h01, 32'h0000_0000);
    spi_write(7'h01, 32'h0000_0001);
    spi_write(7'h02, 32'h0000_0012);
    #5000;
    check_pads_known("transmit, outputs enabled");

    $display("xcheck: test mode, resets follow rst_n alone");
    spi_write(7'h04, 32'h0000_000F);
    spi_write(7'h01, 32'h0000_0000);
    board_on = 1'b0;
    test_mode = 1'b1;
    #200;
    check_resets("test mode, rst_n high", 5'b11111);
    check_synchronizers("test mode, RESET and run ignored");
    check_floating("pix_data", 64'(pix_data), 24);
    check_floating("fiber_data[23:16]", 64'(fiber_data[23:16]), 8);
    check_no_x("fiber_data[15:0]", 64'(fiber_data[15:0]), 16);
    rst_n = 1'b0;
    #50;
    check_resets("test mode, rst_n low", 5'b00000);
    rst_n = 1'b1;
    test_mode = 1'b0;
    if (failed != 0) begin
      $error("xcheck: unknown or driven controls after reset");
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
