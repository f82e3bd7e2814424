// Chip scan shift

`timescale 1ns/1ps

module chip_shift_tb;

  `include "scan_chains.svh"

  localparam real PERIOD = 40.0;
  localparam real DRIVE = 8.0;
  localparam real SAMPLE = 1.0;
  localparam int SHIFTS = 2 * LONGEST + 2 * CHAINS + 8;

  logic core_clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [15:0] scan_in = '0;
  logic shifting = 1'b0;

  wire [23:0] pix_data;
  wire [23:0] fiber_data;
  wire [3:0] i2s_sd;
  wire [2:0] gpio;
  wire [1:0] ret_data;
  wire pix_hs, pix_vs, pix_de, pix_clk;
  wire i2s_sck, i2s_ws;
  wire usb_dp, usb_dm;
  wire fiber_clk, ret_clk;
  wire spi_miso, usb_oe_n, vcxo_ctrl;

  logic [CHAINS-1:0] sent [SHIFTS];
  logic [CHAINS-1:0] seen [SHIFTS];

  fmx_chip u_chip (
    .core_clk    (core_clk),
    .line_ref_clk(1'b0),
    .vcxo_clk    (1'b0),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .spi_sclk    (1'b0),
    .spi_cs_n    (1'b1),
    .spi_mosi    (1'b0),
    .spi_miso    (spi_miso),
    .usb_rcv     (1'b0),
    .usb_oe_n    (usb_oe_n),
    .vcxo_ctrl   (vcxo_ctrl),
    .pix_data    (pix_data),
    .pix_hs      (pix_hs),
    .pix_vs      (pix_vs),
    .pix_de      (pix_de),
    .pix_clk     (pix_clk),
    .i2s_sck     (i2s_sck),
    .i2s_ws      (i2s_ws),
    .i2s_sd      (i2s_sd),
    .usb_dp      (usb_dp),
    .usb_dm      (usb_dm),
    .gpio        (gpio),
    .fiber_data  (fiber_data),
    .fiber_clk   (fiber_clk),
    .ret_data    (ret_data),
    .ret_clk     (ret_clk)
  );

  // Tester drive: scan inputs on pix_data[15:0], every other pin pulled low
  assign pix_data[15:0] = scan_in;
  pulldown pull_pix [23:16] (pix_data[23:16]);
  pulldown pull_fiber [23:0] (fiber_data);
  pulldown pull_sd [3:0] (i2s_sd);
  pulldown pull_gpio [2:0] (gpio);
  pulldown pull_ret [1:0] (ret_data);
  pulldown pull_single [9:0] ({pix_hs, pix_vs, pix_de, pix_clk, i2s_sck, i2s_ws, usb_dp, usb_dm, fiber_clk, ret_clk});

  always #(PERIOD / 2) core_clk = ~core_clk;

  `include "pad_enables.svh"
  `include "scan_pattern.svh"

  // Watch every pad enable while the chains shift
  logic [PADS-1:0] pad_enable_last;
  int enable_changes = 0;
  always @(pad_enable) begin
    for (int pad = 0; pad < PADS; pad++) begin
      if (shifting && pad_enable[pad] !== pad_enable_last[pad]) begin
        enable_changes++;
        if (enable_changes <= 10) begin
          $display("chip_shift_tb: enable of %s went from %b to %b at %0t",
                   PAD_NAME[pad], pad_enable_last[pad], pad_enable[pad], $time);
        end
      end
    end
    pad_enable_last = pad_enable;
  end

  initial begin
    int failures;
    int wrong_direction;

    // Reset in test mode
    $timeformat(-9, 0, " ns", 0);
    $display("chip_shift_tb: %0d chains, longest %0d cycles, %0d shifts, %0d bidirectional pads",
             CHAINS, LONGEST, SHIFTS, PADS);
    repeat (3) @(negedge core_clk);
    rst_n = 1'b1;
    repeat (2) @(negedge core_clk);

    // Check pad directions in test mode
    wrong_direction = 0;
    for (int pad = 0; pad < PADS; pad++) begin
      if (pad_enable[pad] !== PAD_OUTPUT[pad]) begin
        $display("chip_shift_tb: %s enable is %b, expected %b", PAD_NAME[pad], pad_enable[pad], PAD_OUTPUT[pad]);
        wrong_direction++;
      end
    end
    $display("chip_shift_tb: %0d of %0d pads enabled as outputs, %0d in the wrong direction",
             $countones(pad_enable), PADS, wrong_direction);

    // Shift: drive each bit after the rising edge, sample before the next
    pad_enable_last = pad_enable;
    shifting = 1'b1;
    for (int cycle = 0; cycle < SHIFTS; cycle++) begin
      @(posedge core_clk);
      #(DRIVE);
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[cycle][chain] = pattern_bit(chain, cycle);
        scan_in[chain] = sent[cycle][chain];
      end
      #(PERIOD - DRIVE - SAMPLE);
      seen[cycle] = fiber_data[CHAINS-1:0];
      if (cycle % 200 == 199) begin
        $display("chip_shift_tb: %0d of %0d shifts", cycle + 1, SHIFTS);
      end
    end
    shifting = 1'b0;

    // Compare each chain after its own length
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      failures += compare_chain(chain);
    end
    $display("chip_shift_tb: %0d pad enable changes during shift", enable_changes);
    if (failures == 0 && wrong_direction == 0 && enable_changes == 0) begin
      $display("chip_shift_tb: PASS");
    end else begin
      $display("chip_shift_tb: FAIL %0d chains, %0d pads in the wrong direction, %0d enable changes",
               failures, wrong_direction, enable_changes);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #(PERIOD * (SHIFTS + 100));
    $display("chip_shift_tb: FAIL watchdog");
    $finish;
  end

endmodule
