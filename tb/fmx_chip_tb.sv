// Chip testbench

module fmx_chip_tb;

  localparam logic [6:0] ID = 7'h00;
  localparam logic [6:0] CTRL = 7'h01;
  localparam logic [6:0] OE = 7'h02;
  localparam logic [6:0] GPIO_DIR = 7'h03;
  localparam logic [6:0] RESET = 7'h04;
  localparam logic [6:0] STATUS = 7'h05;
  localparam logic [6:0] LOOP = 7'h06;
  localparam logic [6:0] AUDIO = 7'h07;
  localparam logic [6:0] FILL = 7'h08;
  localparam logic [6:0] CNT_CORRECTED = 7'h10;
  localparam logic [6:0] CNT_UNCORRECTABLE = 7'h11;
  localparam logic [6:0] CNT_HEADER_FAULT = 7'h12;
  localparam logic [6:0] CNT_MARKER_MISS = 7'h13;
  localparam logic [6:0] CNT_RET_CRC = 7'h14;
  localparam logic [6:0] CNT_EGRESS = 7'h15;
  localparam logic [6:0] CNT_INGRESS = 7'h16;
  localparam logic [6:0] CNT_USB_DROP = 7'h17;
  localparam logic [6:0] CNT_LINE_UNDERRUN = 7'h18;
  localparam logic [6:0] CNT_LOCK_LOSS = 7'h19;

  localparam logic [31:0] ID_VALUE = 32'h464D5808;
  localparam logic [31:0] LOOP_RESET = 32'h02000810;
  localparam logic [31:0] LOCK_LOST = 32'h00000004;

  localparam logic [4:0] OE_PIX = 5'b00001;
  localparam logic [4:0] OE_FIBER = 5'b00010;
  localparam logic [4:0] OE_RET = 5'b00100;
  localparam logic [4:0] OE_I2S = 5'b01000;
  localparam logic [4:0] OE_USB = 5'b10000;

  localparam bit TRANSMIT = 1'b0;
  localparam bit RECEIVE = 1'b1;

  // Bidirectional pads as one vector, pixel group first
  localparam int PADS = 67;
  localparam logic [PADS-1:0] PULLED_UP = ~{35'd0, 1'b1, 31'd0};
  localparam logic [PADS-1:0] PADS_PIX = {28'hFFFFFFF, 39'd0};
  localparam logic [PADS-1:0] PADS_I2S = {28'd0, 6'h3F, 33'd0};
  localparam logic [PADS-1:0] PADS_USB = {34'd0, 2'h3, 31'd0};
  localparam logic [PADS-1:0] PADS_GPIO = {36'd0, 3'h7, 28'd0};
  localparam logic [PADS-1:0] PADS_FIBER = {39'd0, 25'h1FFFFFF, 3'd0};
  localparam logic [PADS-1:0] PADS_SCAN_OUT = {39'd0, 8'd0, 16'hFFFF, 4'd0};
  localparam logic [PADS-1:0] PADS_RET = {64'd0, 3'h7};

  // Run state
  string       test = "registers";
  realtime     core_period = 8.474ns;
  realtime     watchdog = 1ms;
  int          errors = 0;
  longint      core_cycles = 0;
  bit          role = TRANSMIT;
  logic [2:0]  gpio_dir = 3'b000;

  // LOOP in receive runs: setpoint 512, ki 8, kp 16
  logic [31:0] receive_loop = 32'h02000810;

  // Chip pins
  logic       core_clk = 1'b0;
  logic       line_ref_clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  wire        usb_rcv;
  wire [23:0] pix_data;
  wire        pix_hs;
  wire        pix_vs;
  wire        pix_de;
  wire        pix_clk;
  wire        vcxo_clk;
  wire        vcxo_ctrl;
  wire        i2s_sck;
  wire        i2s_ws;
  wire [3:0]  i2s_sd;
  wire        usb_dp;
  wire        usb_dm;
  wire        usb_oe_n;
  wire [2:0]  gpio;
  wire [23:0] fiber_data;
  wire        fiber_clk;
  wire [1:0]  ret_data;
  wire        ret_clk;
  wire        spi_sclk;
  wire        spi_cs_n;
  wire        spi_mosi;
  wire        spi_miso;

  // Board pull-ups on every bidirectional pin
  pullup pull_pix_data [23:0] (pix_data);
  pullup pull_pix_hs (pix_hs);
  pullup pull_pix_vs (pix_vs);
  pullup pull_pix_de (pix_de);
  pullup pull_pix_clk (pix_clk);
  pullup pull_i2s_sck (i2s_sck);
  pullup pull_i2s_ws (i2s_ws);
  pullup pull_i2s_sd [3:0] (i2s_sd);
  pullup pull_usb_dp (usb_dp);
  pulldown pull_usb_dm (usb_dm);
  pullup pull_gpio [2:0] (gpio);
  pullup pull_fiber_data [23:0] (fiber_data);
  pullup pull_fiber_clk (fiber_clk);
  pullup pull_ret_data [1:0] (ret_data);
  pullup pull_ret_clk (ret_clk);

  // Bench drivers
  bit         probe = 0;
  bit         drive_pix = 0;
  bit         drive_i2s = 0;
  bit         drive_fiber = 0;
  bit         drive_ret = 0;
  logic       drive_usb;
  logic [2:0] drive_gpio = 3'b000;
  logic [2:0] gpio_in = 3'b000;
  logic       usb_dp_in;
  logic       usb_dm_in;

  logic        source_clk;
  logic [23:0] source_rgb;
  logic        source_hs;
  logic        source_vs;
  logic        source_de;
  logic        i2s_source_sck;
  logic        i2s_source_ws;
  logic [3:0]  i2s_source_sd;
  logic        far_clk;
  logic [23:0] far_data;
  logic        ret_far_clk;
  logic [1:0]  ret_far_data;

  assign pix_data = probe ? 24'h000000 : drive_pix ? source_rgb : 24'hzzzzzz;
  assign pix_hs = probe ? 1'b0 : drive_pix ? source_hs : 1'bz;
  assign pix_vs = probe ? 1'b0 : drive_pix ? source_vs : 1'bz;
  assign pix_de = probe ? 1'b0 : drive_pix ? source_de : 1'bz;
  assign pix_clk = probe ? 1'b0 : drive_pix ? source_clk : 1'bz;
  assign i2s_sck = probe ? 1'b0 : drive_i2s ? i2s_source_sck : 1'bz;
  assign i2s_ws = probe ? 1'b0 : drive_i2s ? i2s_source_ws : 1'bz;
  assign i2s_sd = probe ? 4'h0 : drive_i2s ? i2s_source_sd : 4'hz;
  assign usb_dp = probe ? 1'b0 : drive_usb ? usb_dp_in : 1'bz;
  assign usb_dm = probe ? 1'b1 : drive_usb ? usb_dm_in : 1'bz;
  assign gpio[0] = probe ? 1'b0 : drive_gpio[0] ? gpio_in[0] : 1'bz;
  assign gpio[1] = probe ? 1'b0 : drive_gpio[1] ? gpio_in[1] : 1'bz;
  assign gpio[2] = probe ? 1'b0 : drive_gpio[2] ? gpio_in[2] : 1'bz;
  assign fiber_data = probe ? 24'h000000 : drive_fiber ? far_data : 24'hzzzzzz;
  assign fiber_clk = probe ? 1'b0 : drive_fiber ? far_clk : 1'bz;
  assign ret_data = probe ? 2'b00 : drive_ret ? ret_far_data : 2'bzz;
  assign ret_clk = probe ? 1'b0 : drive_ret ? ret_far_clk : 1'bz;

  // USB cable: the chip drives it while usb_oe_n is low, the transceiver shows it on the pins otherwise
  bit   usb_transceiver = 0;
  bit   usb_device_pullup = 0;
  logic bus_dp;
  logic bus_dm;
  logic usb_model_drive;
  logic usb_model_dp;
  logic usb_model_dm;
  logic usb_receiver = 1'b1;

  always_comb begin
    if (usb_transceiver && usb_oe_n === 1'b0) begin
      bus_dp = usb_dp;
      bus_dm = usb_dm;
    end else if (usb_model_drive) begin
      bus_dp = usb_model_dp;
      bus_dm = usb_model_dm;
    end else if (role == TRANSMIT || usb_device_pullup) begin
      bus_dp = 1'b1;
      bus_dm = 1'b0;
    end else begin
      bus_dp = 1'b0;
      bus_dm = 1'b0;
    end
  end

  assign drive_usb = usb_transceiver && usb_oe_n !== 1'b0;
  assign usb_dp_in = bus_dp;
  assign usb_dm_in = bus_dm;

  always @(bus_dp or bus_dm) begin
    if (bus_dp != bus_dm) begin
      usb_receiver = bus_dp;
    end
  end

  assign usb_rcv = usb_transceiver ? usb_receiver : usb_dp & ~usb_dm;

  // Two drivers may meet on the cable only while both drive K
  always @(usb_oe_n or usb_model_drive or usb_model_dp or usb_model_dm or usb_dp or usb_dm) begin
    if (usb_transceiver && usb_oe_n === 1'b0 && usb_model_drive &&
        !(usb_dp === 1'b0 && usb_dm === 1'b1 && usb_model_dp === 1'b0 && usb_model_dm === 1'b1)) begin
      error("the chip and the USB model drive the cable at once");
    end
  end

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

  // Board models
  fmx_tb_spi_master u_spi (
    .sclk (spi_sclk),
    .cs_n (spi_cs_n),
    .mosi (spi_mosi),
    .miso (spi_miso)
  );

  fmx_tb_vcxo u_vcxo (
    .ctrl (vcxo_ctrl),
    .clk  (vcxo_clk)
  );

  fmx_tb_video_source u_video_source (
    .clk (source_clk),
    .rgb (source_rgb),
    .hs  (source_hs),
    .vs  (source_vs),
    .de  (source_de)
  );

  fmx_tb_video_sink u_video_sink (
    .clk (pix_clk),
    .rgb (pix_data),
    .hs  (pix_hs),
    .vs  (pix_vs),
    .de  (pix_de)
  );

  fmx_tb_video_sink u_video_check (
    .clk (1'b0),
    .rgb (24'h000000),
    .hs  (1'b0),
    .vs  (1'b0),
    .de  (1'b0)
  );

  fmx_tb_i2s_source u_i2s_source (
    .sck (i2s_source_sck),
    .ws  (i2s_source_ws),
    .sd  (i2s_source_sd)
  );

  fmx_tb_i2s_sink u_i2s_sink (
    .sck (i2s_sck),
    .ws  (i2s_ws),
    .sd  (i2s_sd)
  );

  fmx_tb_fiber_far_end u_fiber (
    .clk_out  (far_clk),
    .data_out (far_data),
    .clk_in   (fiber_clk),
    .data_in  (fiber_data)
  );

  fmx_tb_usb_model u_usb (
    .bus_dp (bus_dp),
    .bus_dm (bus_dm),
    .drive  (usb_model_drive),
    .dp     (usb_model_dp),
    .dm     (usb_model_dm)
  );

  fmx_tb_ret_far_end u_ret (
    .clk_out  (ret_far_clk),
    .data_out (ret_far_data),
    .clk_in   (ret_clk),
    .data_in  (ret_data)
  );

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      core_period = period_ns * 1ns;
    end
    #(1.7ns);
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  always @(posedge core_clk) begin
    core_cycles++;
  end

  bit line_ref_on = 1;

  // Sleep while the reference is off, and come back on its 5 ns grid
  initial begin
    realtime phase;
    #(4.1ns);
    forever begin
      #(5ns);
      line_ref_clk = line_ref_on ? ~line_ref_clk : 1'b0;
      if (!line_ref_on) begin
        while (!line_ref_on) begin
          @(line_ref_on);
        end
        phase = ($realtime - 4.1ns) - 5ns * $floor(($realtime - 4.1ns) / 5ns);
        #(5ns - phase);
        line_ref_clk = line_ref_on ? ~line_ref_clk : 1'b0;
      end
    end
  end

  task automatic error(input string text);
    errors++;
    if (errors <= 24) begin
      $display("%t ERROR %s", $realtime, text);
    end
  endtask

  task automatic note(input string text);
    $display("%t %s: %s", $realtime, test, text);
  endtask

  // Register access
  task automatic write_reg(input logic [6:0] address, input logic [31:0] value);
    u_spi.write(address, value);
  endtask

  task automatic read_reg(input logic [6:0] address, output logic [31:0] value);
    u_spi.read(address, value);
  endtask

  task automatic expect_reg(input logic [6:0] address, input logic [31:0] value, input string what);
    logic [31:0] got;
    read_reg(address, got);
    if (got !== value) begin
      error($sformatf("%s: register 0x%02h reads %08h, expected %08h", what, address, got, value));
    end
  endtask

  // Pad directions
  task automatic set_gpio_dir(input logic [2:0] value);
    drive_gpio = drive_gpio & ~value;
    write_reg(GPIO_DIR, {29'd0, value});
    gpio_dir = value;
    drive_gpio = ~value;
  endtask

  task automatic power_on();
    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    gpio_dir = 3'b000;
    drive_gpio = 3'b111;
    #(200ns);
    @(posedge core_clk);
    rst_n = 1'b1;
  endtask

  // Program the role, then release the datapath, then enable the outputs
  task automatic start_chip(input bit new_role, input logic [4:0] enables, input logic [2:0] directions);
    logic [2:0] mode;
    mode = {new_role, new_role, 1'b0};
    role = new_role;
    write_reg(CTRL, {29'd0, mode});
    set_gpio_dir(directions);
    write_reg(CTRL, {29'd0, mode | 3'b001});
    write_reg(OE, {27'd0, enables});
  endtask

  task automatic stop_chip();
    write_reg(OE, 32'd0);
    write_reg(CTRL, {29'd0, role, role, 1'b0});
  endtask

  task automatic pulse_reset(input logic [3:0] bits, input realtime hold);
    write_reg(RESET, {28'd0, bits});
    #(hold);
    write_reg(RESET, 32'd0);
  endtask

  task automatic wait_status(input logic [1:0] mask, input logic [1:0] value, input realtime limit,
                             output bit reached);
    logic [31:0] status;
    realtime start;
    start = $realtime;
    reached = 0;
    while ($realtime - start < limit) begin
      read_reg(STATUS, status);
      if ((status[1:0] & mask) == value) begin
        reached = 1;
        return;
      end
    end
  endtask

  task automatic wait_locked(input realtime limit, input string what);
    bit reached;
    realtime start;
    start = $realtime;
    wait_status(2'b01, 2'b01, limit, reached);
    if (!reached) begin
      error($sformatf("%s: no lock within %0.1f us", what, limit / 1us));
    end else begin
      note($sformatf("%s: locked after %0.1f us", what, ($realtime - start) / 1us));
    end
  endtask

  task automatic clear_counters();
    logic [31:0] value;
    for (int address = CNT_CORRECTED; address <= CNT_LINE_UNDERRUN; address++) begin
      read_reg(7'(address), value);
    end
  endtask

  // Sense which bidirectional pads the chip drives
  function automatic logic [PADS-1:0] pad_levels();
    return {pix_data, pix_hs, pix_vs, pix_de, pix_clk, i2s_sck, i2s_ws, i2s_sd, usb_dp, usb_dm, gpio,
            fiber_data, fiber_clk, ret_data, ret_clk};
  endfunction

  function automatic string pad_name(input int index);
    if (index >= 43) return $sformatf("pix_data[%0d]", index - 43);
    if (index == 42) return "pix_hs";
    if (index == 41) return "pix_vs";
    if (index == 40) return "pix_de";
    if (index == 39) return "pix_clk";
    if (index == 38) return "i2s_sck";
    if (index == 37) return "i2s_ws";
    if (index >= 33) return $sformatf("i2s_sd[%0d]", index - 33);
    if (index == 32) return "usb_dp";
    if (index == 31) return "usb_dm";
    if (index >= 28) return $sformatf("gpio[%0d]", index - 28);
    if (index >= 4) return $sformatf("fiber_data[%0d]", index - 4);
    if (index == 3) return "fiber_clk";
    if (index >= 1) return $sformatf("ret_data[%0d]", index - 1);
    return "ret_clk";
  endfunction

  // A pad that leaves its pull level, or the level at which the bench holds it, is driven by the chip
  task automatic sense_pads(input int samples, output logic [PADS-1:0] driven);
    logic [PADS-1:0] pulled;
    logic [PADS-1:0] held;
    bit [7:0] saved;
    saved = {drive_pix, drive_i2s, drive_fiber, drive_ret, drive_usb, drive_gpio};
    {drive_pix, drive_i2s, drive_fiber, drive_ret, drive_usb, drive_gpio} = '0;
    driven = '0;
    for (int sample = 0; sample < samples; sample++) begin
      probe = 0;
      #(0.4ns);
      pulled = pad_levels();
      probe = 1;
      #(0.4ns);
      held = pad_levels();
      probe = 0;
      driven |= (pulled ^ PULLED_UP) | (held ^ ~PULLED_UP);
      if (((pulled ^ PULLED_UP) | (held ^ ~PULLED_UP)) & PADS_USB && usb_oe_n !== 1'b0) begin
        error("usb_dp or usb_dm drives while usb_oe_n is high");
      end
      #(2.93ns);
    end
    {drive_pix, drive_i2s, drive_fiber, drive_ret, drive_usb, drive_gpio} = saved;
  endtask

  // With OE.usb set the USB pads may drive, and sense_pads checks them against usb_oe_n
  task automatic expect_pads(input logic [PADS-1:0] expected, input string what, input bit usb_free = 0);
    logic [PADS-1:0] driven;
    int shown;
    sense_pads(40, driven);
    if (usb_free) begin
      driven = (driven & ~PADS_USB) | (expected & PADS_USB);
    end
    if (driven !== expected) begin
      shown = 0;
      for (int index = PADS - 1; index >= 0; index--) begin
        if (driven[index] != expected[index] && shown < 6) begin
          error($sformatf("%s: %s is %s", what, pad_name(index), driven[index] ? "driven" : "not driven"));
          shown++;
        end
      end
    end else begin
      note($sformatf("%s: %0d pads driven as expected", what, $countones(expected)));
    end
  endtask

  // Drivers on the bench side must never meet a driving chip
  logic [PADS-1:0] bench_value;
  logic [PADS-1:0] bench_mask;
  logic [PADS-1:0] previous_value = '0;
  logic [PADS-1:0] previous_mask = '0;

  always_comb begin
    bench_mask = {{28{drive_pix}}, {6{drive_i2s}}, {2{drive_usb}}, drive_gpio, {25{drive_fiber}}, {3{drive_ret}}};
    bench_value = {source_rgb, source_hs, source_vs, source_de, source_clk, i2s_source_sck, i2s_source_ws,
                   i2s_source_sd, usb_dp_in, usb_dm_in, gpio_in, far_data, far_clk, ret_far_data, ret_far_clk};
  end

  function automatic int first_set(input logic [PADS-1:0] value);
    for (int index = PADS - 1; index >= 0; index--) begin
      if (value[index]) begin
        return index;
      end
    end
    return 0;
  endfunction

  always @(negedge core_clk) begin
    logic [PADS-1:0] stable;
    logic [PADS-1:0] clash;
    stable = bench_mask & previous_mask & ~(bench_value ^ previous_value);
    clash = (pad_levels() ^ bench_value) & stable;
    if (!probe && clash != '0) begin
      error($sformatf("chip drives against the bench on %s", pad_name(first_set(clash))));
    end
    previous_value = bench_value;
    previous_mask = bench_mask;
  end

  // Case files from the reference model
  localparam int CASE_DEPTH = 262144;
  logic [31:0] case_data [CASE_DEPTH];
  int          case_line = 0;
  int          case_entries = 0;
  int          case_checked = 0;
  int          case_samples = 0;
  int          case_gpio = 0;
  int          case_usb = 0;
  logic [31:0] case_header [32];
  logic [2:0]  expected_gpio [$];
  logic [18:0] expected_usb [$];

  task automatic load_case(input string name);
    string path;
    int offset;
    path = {"tests/cases/chip_", name, ".hex"};
    for (int index = 0; index < 32; index++) begin
      case_data[index] = '0;
    end
    $readmemh(path, case_data);
    for (int index = 0; index < 32; index++) begin
      case_header[index] = case_data[index];
    end
    if (case_header[0] != 32'h464D5843) begin
      error($sformatf("%s does not hold a chip case", path));
      return;
    end
    case_line = case_header[1];
    case_entries = case_header[2];
    case_checked = case_header[3];
    case_samples = case_header[4];
    case_gpio = case_header[6];
    case_usb = case_header[7];
    offset = 32;
    for (int index = 0; index < case_line; index++) begin
      u_fiber.words[index] = case_data[offset + index][23:0];
    end
    u_fiber.word_count = case_line;
    offset += case_line;
    u_video_sink.clear();
    for (int index = 0; index < case_entries; index++) begin
      u_video_sink.expect_entry(case_data[offset + index][26:0]);
    end
    u_video_sink.check_limit = case_checked;
    offset += case_entries;
    u_i2s_sink.expected.delete();
    for (int index = 0; index < case_samples; index++) begin
      u_i2s_sink.expected.push_back(case_data[offset + index][23:0]);
    end
    offset += case_samples;
    expected_gpio.delete();
    for (int index = 0; index < case_gpio; index++) begin
      expected_gpio.push_back(case_data[offset + index][2:0]);
    end
    offset += case_gpio;
    expected_usb.delete();
    for (int index = 0; index < case_usb; index++) begin
      expected_usb.push_back(case_data[offset + index][18:0]);
    end
    note($sformatf("%s: %0d line words, %0d entries (%0d checked), %0d samples", path, case_line, case_entries,
                   case_checked, case_samples));
  endtask

  // GPIO outputs follow the far end's values in superframe order
  bit  gpio_watch = 0;
  bit  gpio_allow_skip = 0;
  bit  gpio_sent_bound = 0;
  int  gpio_index = -1;
  int  gpio_changes = 0;
  int  gpio_errors = 0;

  always @(gpio) begin
    logic [2:0] value;
    int found;
    #(1ns);
    value = gpio;
    if (gpio_watch && gpio_dir == 3'b111 && gpio_sent_bound) begin
      // Take the latest superframe that the far end has begun, because the values repeat every eight superframes
      found = -1;
      for (int index = u_fiber.position / 680; index > gpio_index; index--) begin
        if (index < expected_gpio.size() && expected_gpio[index] == value) begin
          found = index;
          break;
        end
      end
      if (found < 0) begin
        gpio_errors++;
        if (gpio_errors <= 4) begin
          error($sformatf("gpio shows %03b, which no superframe from %0d to %0d carries", value, gpio_index + 1,
                          u_fiber.position / 680));
        end
      end else begin
        gpio_index = found;
        gpio_changes++;
      end
    end else if (gpio_watch && gpio_dir == 3'b111) begin
      found = -1;
      for (int index = gpio_index + 1; index < expected_gpio.size(); index++) begin
        if (expected_gpio[index] == value) begin
          found = index;
          break;
        end
        if (gpio_index >= 0 && !gpio_allow_skip) begin
          break;
        end
      end
      if (found < 0) begin
        gpio_errors++;
        if (gpio_errors <= 4) begin
          error($sformatf("gpio shows %03b, not the value after superframe %0d", value, gpio_index));
        end
      end else begin
        gpio_index = found;
        gpio_changes++;
      end
    end
  end

  // Receive-side traffic
  task automatic start_receive_traffic();
    drive_fiber = 1;
    u_fiber.clock_on = 1;
  endtask

  task automatic start_stream();
    u_fiber.position = 0;
    u_fiber.playing = 1;
  endtask

  task automatic start_receive_checks();
    u_video_sink.sample_pins = 1;
    u_i2s_sink.enable = 1;
    u_ret.capture = 1;
    gpio_watch = 1;
  endtask

  // Transmit-side traffic
  task automatic start_transmit_traffic();
    gpio_sent.push_back(gpio_in);
    u_video_source.active = 1;
    drive_pix = 1;
    u_i2s_source.active = 1;
    drive_i2s = 1;
    u_ret.clock_on = 1;
    u_ret.sending = 1;
    drive_ret = 1;
  endtask

  // Feed the transmit checkers from the line
  bit transmit_checks = 0;
  int audio_index = -1;
  int audio_first_frame = -1;
  int audio_checked = 0;
  bit audio_allow_resync = 0;
  logic [2:0] gpio_sent [$];
  int gpio_sent_index = -1;
  int gpio_seen = 0;
  bit gpio_sent_skip = 0;

  always @(u_video_source.sent) begin
    if (transmit_checks) begin
      u_video_check.expect_entry(u_video_source.last_entry);
    end
  end

  always @(u_fiber.parsed) begin
    logic [23:0] sample;
    logic [2:0] value;
    int found;
    while (u_fiber.entries.size() > 0) begin
      u_video_check.push(u_fiber.entries.pop_front());
    end
    while (u_fiber.audio.size() > 0) begin
      sample = u_fiber.audio.pop_front();
      if (audio_index < 0) begin
        for (int index = 0; index < u_i2s_source.sent.size(); index += 8) begin
          if (u_i2s_source.sent[index] == sample) begin
            audio_index = index;
            break;
          end
        end
        if (audio_index < 0) begin
          error($sformatf("audio word %06h is not the start of a sent frame", sample));
          continue;
        end
        if (audio_first_frame < 0) begin
          audio_first_frame = audio_index / 8;
        end
        note($sformatf("audio aligned at frame %0d", audio_index / 8));
      end
      if (audio_index >= u_i2s_source.sent.size() || u_i2s_source.sent[audio_index] != sample) begin
        if (audio_allow_resync) begin
          note($sformatf("audio word %06h out of order, searching again", sample));
        end else begin
          error($sformatf("audio sample %0d is %06h, expected %06h", audio_index, sample,
                          audio_index < u_i2s_source.sent.size() ? u_i2s_source.sent[audio_index] : 24'h0));
        end
        audio_index = -1;
        for (int index = 0; index < u_i2s_source.sent.size(); index += 8) begin
          if (u_i2s_source.sent[index] == sample) begin
            audio_index = index;
            break;
          end
        end
        if (audio_index < 0) begin
          continue;
        end
      end
      audio_index++;
      audio_checked++;
    end
    while (u_fiber.gpio_values.size() > 0) begin
      value = u_fiber.gpio_values.pop_front();
      gpio_seen++;
      if (gpio_sent_index >= 0 && gpio_sent[gpio_sent_index] == value) begin
        continue;
      end
      found = -1;
      for (int index = gpio_sent_index + 1; index < gpio_sent.size(); index++) begin
        if (gpio_sent[index] == value) begin
          found = index;
          break;
        end
        if (gpio_sent_index >= 0 && !gpio_sent_skip) begin
          break;
        end
      end
      if (found < 0) begin
        error($sformatf("line carries GPIO %03b, not the next value set", value));
      end else begin
        gpio_sent_index = found;
      end
    end
  end

  // Step the GPIO inputs more slowly than one superframe
  bit gpio_stepping = 0;
  always begin
    #(9.1us);
    if (gpio_stepping) begin
      gpio_in = gpio_in + 3'd3;
      gpio_sent.push_back(gpio_in);
    end
  end

  // Registers
  task automatic run_registers();
    logic [31:0] value;
    int total;
    int corrupted;

    power_on();
    note("first frame right after rst_n");
    expect_reg(ID, ID_VALUE, "ID after reset");

    note("reset values");
    expect_reg(CTRL, 32'h0, "CTRL reset");
    expect_reg(OE, 32'h0, "OE reset");
    expect_reg(GPIO_DIR, 32'h0, "GPIO_DIR reset");
    expect_reg(RESET, 32'h0, "RESET reset");
    expect_reg(STATUS, 32'h0, "STATUS reset");
    expect_reg(LOOP, LOOP_RESET, "LOOP reset");
    expect_reg(AUDIO, 32'h20, "AUDIO reset");
    expect_reg(FILL, 32'h0, "FILL reset");
    for (int address = CNT_CORRECTED; address <= CNT_LINE_UNDERRUN; address++) begin
      expect_reg(7'(address), 32'h0, "counter reset");
    end
    for (int address = 9; address < 128; address += (address < 26 ? 1 : 13)) begin
      if (address < CNT_CORRECTED || address > CNT_LINE_UNDERRUN) begin
        expect_reg(7'(address), 32'h0, "unmapped");
      end
    end

    note("read and write every field");
    for (int pass = 0; pass < 3; pass++) begin
      logic [31:0] pattern;
      pattern = pass == 0 ? 32'hFFFFFFFF : pass == 1 ? 32'hA5A5A5A5 : 32'h5A5A5A5A;
      write_reg(CTRL, pattern & 32'h6);
      expect_reg(CTRL, pattern & 32'h6, "CTRL");
      set_gpio_dir(pattern[2:0]);
      expect_reg(GPIO_DIR, pattern & 32'h7, "GPIO_DIR");
      write_reg(RESET, pattern);
      expect_reg(RESET, pattern & 32'hF, "RESET");
      write_reg(LOOP, pattern);
      expect_reg(LOOP, pattern & 32'h0FFFFFFF, "LOOP");
      write_reg(AUDIO, pattern);
      expect_reg(AUDIO, pattern & 32'hFF, "AUDIO");
      write_reg(OE, pattern & 32'h1F);
      expect_reg(OE, pattern & 32'h1F, "OE");
    end
    write_reg(OE, 32'h0);
    set_gpio_dir(3'b000);
    write_reg(RESET, 32'h0);
    write_reg(CTRL, 32'h0);

    note("read-only and unmapped addresses ignore writes");
    write_reg(ID, 32'h0);
    expect_reg(ID, ID_VALUE, "ID after write");
    write_reg(STATUS, 32'hFFFFFFFF);
    expect_reg(STATUS, 32'h0, "STATUS after write");
    write_reg(FILL, 32'hFFFFFFFF);
    expect_reg(FILL, 32'h0, "FILL after write");
    write_reg(CNT_RET_CRC, 32'h1234);
    expect_reg(CNT_RET_CRC, 32'h0, "CNT_RET_CRC after write");
    write_reg(7'h09, 32'hFFFFFFFF);
    expect_reg(7'h09, 32'h0, "unmapped 0x09 after write");
    write_reg(7'h7F, 32'hFFFFFFFF);
    expect_reg(7'h7F, 32'h0, "unmapped 0x7F after write");
    expect_reg(LOOP, 32'h0A5A5A5A & 32'h0FFFFFFF, "LOOP after unmapped writes");

    note("frames cut short are ignored");
    write_reg(LOOP, LOOP_RESET);
    u_spi.write_cut(LOOP, 32'h01234567, 20);
    u_spi.write_cut(LOOP, 32'h01234567, 39);
    expect_reg(LOOP, LOOP_RESET, "LOOP after cut frames");

    note("CTRL keeps its role while run is 1");
    write_reg(CTRL, 32'h1);
    write_reg(CTRL, 32'h7);
    expect_reg(CTRL, 32'h1, "CTRL role written while running");
    write_reg(CTRL, 32'h0);
    expect_reg(CTRL, 32'h0, "CTRL stopped");

    note("return frames with bad CRCs count, and every read clears what it returned");
    u_ret.clock_on = 1;
    u_ret.sending = 1;
    drive_ret = 1;
    start_chip(TRANSMIT, 5'b00000, 3'b000);
    #(3us);
    read_reg(CNT_RET_CRC, value);
    if (value != 0) begin
      error($sformatf("CNT_RET_CRC counts %0d with good frames", value));
    end
    total = 0;
    corrupted = 0;
    fork
      begin
        for (int frame = 0; frame < 60; frame++) begin
          @(u_ret.frame_started);
          if (frame % 2 == 0) begin
            u_ret.corrupt_frames = 1;
          end
        end
      end
      begin
        while (u_ret.corrupted_sent < 30) begin
          read_reg(CNT_RET_CRC, value);
          total += value;
        end
      end
    join
    #(1us);
    read_reg(CNT_RET_CRC, value);
    total += value;
    corrupted = u_ret.corrupted_sent;
    if (total != corrupted) begin
      error($sformatf("reads of CNT_RET_CRC add up to %0d, %0d frames were corrupted", total, corrupted));
    end else begin
      note($sformatf("%0d dropped frames counted over several reads", total));
    end
    expect_reg(CNT_RET_CRC, 32'h0, "CNT_RET_CRC after the last read");

    note("a read cut short keeps the count");
    u_ret.corrupt_frames = 1;
    #(1us);
    begin
      logic [31:0] unused;
      u_spi.transfer(1'b1, CNT_RET_CRC, 32'h0, unused, 30);
    end
    expect_reg(CNT_RET_CRC, 32'h1, "CNT_RET_CRC after a cut read");
    stop_chip();
  endtask

  // Bidirectional pads stay inputs until enabled
  task automatic run_pads();
    logic [PADS-1:0] none;
    none = '0;
    rst_n = 1'b0;
    drive_gpio = 3'b000;
    #(20ns);
    expect_pads(none, "rst_n low");
    #(100ns);
    @(posedge core_clk);
    rst_n = 1'b1;
    expect_pads(none, "after rst_n");
    expect_reg(ID, ID_VALUE, "ID");
    expect_pads(none, "after the first frame");

    note("transmit, outputs disabled");
    write_reg(CTRL, 32'h0);
    write_reg(CTRL, 32'h1);
    #(2us);
    expect_pads(none, "transmit running, OE 0");
    write_reg(OE, {27'd0, OE_PIX | OE_RET | OE_I2S});
    expect_pads(none, "transmit, receive-side enables");
    write_reg(OE, {27'd0, OE_FIBER});
    expect_pads(PADS_FIBER, "transmit, OE.fiber");
    write_reg(OE, 32'h1F);
    expect_pads(PADS_FIBER, "transmit, every enable", 1);
    write_reg(GPIO_DIR, 32'h5);
    gpio_dir = 3'b101;
    expect_pads(PADS_FIBER | {36'd0, 3'b101, 28'd0}, "transmit, GPIO_DIR 101", 1);
    write_reg(GPIO_DIR, 32'h0);
    gpio_dir = 3'b000;
    write_reg(OE, 32'h0);
    expect_pads(none, "transmit, OE cleared");

    note("receive, outputs disabled");
    write_reg(CTRL, 32'h1);
    write_reg(CTRL, 32'h0);
    write_reg(CTRL, 32'h6);
    write_reg(CTRL, 32'h7);
    #(2us);
    expect_pads(none, "receive running, OE 0");
    write_reg(OE, {27'd0, OE_FIBER});
    expect_pads(none, "receive, OE.fiber");
    write_reg(OE, {27'd0, OE_PIX});
    expect_pads(PADS_PIX, "receive, OE.pix");
    write_reg(OE, {27'd0, OE_I2S});
    expect_pads(PADS_I2S, "receive, OE.i2s");
    write_reg(OE, {27'd0, OE_RET});
    expect_pads(PADS_RET, "receive, OE.ret");
    write_reg(OE, 32'h1F);
    write_reg(GPIO_DIR, 32'h2);
    gpio_dir = 3'b010;
    expect_pads(PADS_PIX | PADS_I2S | PADS_RET | {36'd0, 3'b010, 28'd0}, "receive, every enable", 1);

    note("test mode turns every pad to input except the scan outputs");
    test_mode = 1'b1;
    #(100ns);
    // Take no values from the scan outputs, which the stitched chains drive in the netlists
    expect_pads(PADS_SCAN_OUT, "test_mode");
    test_mode = 1'b0;
    #(100ns);
    expect_pads(PADS_PIX | PADS_I2S | PADS_RET | {36'd0, 3'b010, 28'd0}, "test_mode released", 1);

    note("rst_n turns every pad to input at once");
    rst_n = 1'b0;
    #(1ns);
    expect_pads(none, "rst_n low with outputs enabled");
    if (usb_oe_n !== 1'b1) begin
      error("usb_oe_n is not high in reset");
    end
    if (spi_miso !== 1'b0 || vcxo_ctrl !== 1'b0) begin
      error("spi_miso or vcxo_ctrl is not low in reset");
    end
    #(100ns);
    rst_n = 1'b1;
    expect_pads(none, "after the second rst_n");
    gpio_dir = 3'b000;
  endtask

  // Sustained receive workload at nominal clocks
  task automatic run_workload();
    logic [31:0] value;
    longint start_cycles;
    realtime start_time;
    realtime video_time;
    real video_rate;
    int fill_low;
    int fill_high;
    int fill_reads;
    bit done;

    load_case("workload");
    power_on();
    start_receive_traffic();
    expect_reg(ID, ID_VALUE, "ID");
    write_reg(LOOP, receive_loop);
    start_chip(RECEIVE, OE_PIX | OE_RET | OE_I2S, 3'b111);
    start_receive_checks();
    start_stream();
    wait_locked(80us, "workload");
    clear_counters();
    start_cycles = core_cycles;
    start_time = $realtime;

    // Sample FILL while the stream runs
    fill_low = 4096;
    fill_high = 0;
    fill_reads = 0;
    done = 0;
    while (!done) begin
      read_reg(FILL, value);
      if (u_video_sink.state != 0) begin
        fill_reads++;
        if (value[11:0] < fill_low) fill_low = value[11:0];
        if (value[11:0] > fill_high) fill_high = value[11:0];
      end
      if (u_fiber.position >= 54 * 680 && u_video_sink.state == 2) begin
        done = 1;
      end
      if (u_fiber.position >= u_fiber.word_count) begin
        error("workload: the stream ended before every entry was checked");
        done = 1;
      end
    end
    video_time = u_video_sink.done_time - u_video_sink.aligned_time;
    video_rate = (u_video_sink.index - u_video_sink.aligned_index) / (video_time / 1us);

    note("counters");
    expect_reg(CNT_CORRECTED, case_header[8], "CNT_CORRECTED");
    expect_reg(CNT_UNCORRECTABLE, 32'h0, "CNT_UNCORRECTABLE");
    expect_reg(CNT_HEADER_FAULT, 32'h0, "CNT_HEADER_FAULT");
    expect_reg(CNT_MARKER_MISS, 32'h0, "CNT_MARKER_MISS");
    expect_reg(CNT_EGRESS, 32'h0, "CNT_EGRESS");
    expect_reg(CNT_USB_DROP, 32'h0, "CNT_USB_DROP");
    expect_reg(STATUS, 32'h1, "STATUS");

    if (u_video_sink.checked < case_checked) begin
      error($sformatf("workload: %0d of %0d entries checked", u_video_sink.checked, case_checked));
    end
    if (u_i2s_sink.checked < case_samples - 40) begin
      error($sformatf("workload: %0d of %0d audio samples played", u_i2s_sink.checked, case_samples));
    end
    if (gpio_changes < 40) begin
      error($sformatf("workload: gpio changed %0d times", gpio_changes));
    end
    if (u_ret.frames_good < int'(($realtime - start_time) / 280ns) - 4) begin
      error($sformatf("workload: %0d return frames received", u_ret.frames_good));
    end

    // The downstream port reports Detached on the return link at least every 128 us
    if (usb_states_seen < int'(($realtime - start_time) / 128us) - 1 || far_state != 3'd0) begin
      error($sformatf("workload: %0d USB state messages returned, last state %0d", usb_states_seen, far_state));
    end
    note($sformatf("FILL between %0d and %0d pixel clocks over %0d reads", fill_low, fill_high, fill_reads));
    note($sformatf("%0d entries at %0.2f M entries/s, %0d audio samples, %0d GPIO changes, %0d return frames",
                   u_video_sink.checked, video_rate, u_i2s_sink.checked, gpio_changes, u_ret.frames_good));
    note($sformatf("%0d USB state messages returned", usb_states_seen));
    note($sformatf("the stream carries up to %0d video words in one superframe", case_header[14]));
    $display("FIGURE cycles %0d", core_cycles - start_cycles);
  endtask

  // Transmit: rebuild the streams from the line
  task automatic run_transmit();
    logic [31:0] value;
    u_video_source.format_1080p(2, 3);
    u_video_check.name = "transmit video";
    u_video_check.strict_start = 0;
    u_video_check.clear();
    transmit_checks = 1;
    power_on();
    start_transmit_traffic();
    gpio_stepping = 1;

    // Enable the line before run so that the checker sees it from the end of the wide reset
    write_reg(CTRL, 32'h0);
    write_reg(OE, {27'd0, OE_FIBER});
    write_reg(CTRL, 32'h1);
    #(100ns);
    u_fiber.capture = 1;
    while (!(u_video_source.line_key >= 2 && u_video_source.y == 0)) begin
      @(u_video_source.line_key or u_video_source.y);
    end
    #(20us);
    expect_reg(CNT_INGRESS, 32'h0, "CNT_INGRESS");
    expect_reg(CNT_USB_DROP, 32'h0, "CNT_USB_DROP");
    if (u_fiber.superframes < 15) begin
      error($sformatf("transmit: %0d superframes", u_fiber.superframes));
    end
    if (u_video_check.state != 1 || u_video_check.checked < 2 * 1920 + 3 * 2200) begin
      error($sformatf("transmit: %0d entries checked", u_video_check.checked));
    end
    if (audio_checked < 40) begin
      error($sformatf("transmit: %0d audio samples checked", audio_checked));
    end
    if (gpio_sent_index < int'(gpio_sent.size()) - 3) begin
      error($sformatf("transmit: GPIO reached value %0d of %0d", gpio_sent_index, gpio_sent.size()));
    end
    note($sformatf("%0d superframes, %0d codewords, %0d entries, %0d audio samples, %0d GPIO samples",
                   u_fiber.superframes, u_fiber.codewords, u_video_check.checked, audio_checked, gpio_seen));
    note($sformatf("most video words in one superframe: %0d of 623", u_fiber.max_video_words));
  endtask

  // Wait until a checker has found the stream again after a gap and followed it for a while
  task automatic wait_video(input int gaps, input int entries, input realtime limit, input string what);
    realtime start;
    start = $realtime;
    while ($realtime - start < limit) begin
      if (u_video_sink.resyncs >= gaps && u_video_sink.state == 1 && u_video_sink.checked_since_sync >= entries) begin
        note($sformatf("%s: video follows the stream again after %0.1f us", what, ($realtime - start) / 1us));
        return;
      end
      #(1us);
    end
    error($sformatf("%s: video not back within %0.1f us", what, limit / 1us));
  endtask

  task automatic wait_line_video(input int gaps, input int entries, input realtime limit, input string what);
    realtime start;
    start = $realtime;
    while ($realtime - start < limit) begin
      if (u_video_check.resyncs >= gaps && u_video_check.state == 1 &&
          u_video_check.checked_since_sync >= entries) begin
        note($sformatf("%s: line video follows the pins again after %0.1f us", what, ($realtime - start) / 1us));
        return;
      end
      #(1us);
    end
    error($sformatf("%s: line video not back within %0.1f us", what, limit / 1us));
  endtask

  task automatic wait_gpio(input logic [2:0] value, input realtime limit, input string what);
    realtime start;
    start = $realtime;
    while (gpio !== value && $realtime - start < limit) begin
      #(20ns);
    end
    if (gpio !== value) begin
      error($sformatf("%s: gpio reads %03b, expected %03b", what, gpio, value));
    end
  endtask

  // Return link in both roles
  logic [2:0] gpio_forbidden = 3'b000;
  bit         gpio_forbid = 0;

  always @(gpio) begin
    if (gpio_forbid && gpio_dir == 3'b111 && gpio === gpio_forbidden) begin
      error($sformatf("gpio shows %03b from a dropped frame", gpio));
    end
  end

  task automatic corrupt_frames(input int count, input logic [2:0] dropped_value, input logic [2:0] next_value);
    int target;
    @(u_ret.frame_started);
    gpio_forbidden = dropped_value;
    gpio_forbid = 1;
    target = u_ret.corrupted_sent + count;
    u_ret.gpio = dropped_value;
    u_ret.corrupt_frames = count;
    while (u_ret.corrupted_sent < target) begin
      @(u_ret.corrupted_sent);
    end
    u_ret.gpio = next_value;
  endtask

  // Send frames with varied aux words, none of which may fail
  task automatic varied_frames(input string what);
    for (int frame = 0; frame < 24; frame++) begin
      u_ret.usb_queue.push_back(19'(frame * 32'h2F3A5 ^ 32'h1B7C3));
    end
    while (u_ret.usb_queue.size() != 0) begin
      @(u_ret.frame_started);
    end
    #(1us);
    expect_reg(CNT_RET_CRC, 32'h0, what);
  endtask

  task automatic run_retlink();
    logic [31:0] value;
    int frames;
    int checked;
    logic [2:0] held;
    realtime changed;

    note("transmit: frames from the far end set the GPIO outputs");
    power_on();
    u_ret.gpio = 3'b001;
    u_ret.clock_on = 1;
    u_ret.sending = 1;
    drive_ret = 1;
    start_chip(TRANSMIT, OE_FIBER, 3'b111);
    wait_gpio(3'b001, 5us, "first frames");
    expect_reg(CNT_RET_CRC, 32'h0, "CNT_RET_CRC with good frames");
    foreach (held[bit_index]) begin
      u_ret.gpio = 3'b001 << bit_index;
      wait_gpio(3'b001 << bit_index, 2us, "good frame");
    end

    note("three failed frames in a row are dropped");
    corrupt_frames(3, 3'b011, 3'b110);
    wait_gpio(3'b110, 2us, "frame after three failures");
    gpio_forbid = 0;
    expect_reg(CNT_RET_CRC, 32'h3, "CNT_RET_CRC after three failures");

    note("four failed frames in a row start a new hunt");
    corrupt_frames(4, 3'b101, 3'b010);
    wait_gpio(3'b010, 3us, "frames after the hunt");
    gpio_forbid = 0;
    expect_reg(CNT_RET_CRC, 32'h4, "CNT_RET_CRC after four failures");
    varied_frames("CNT_RET_CRC after varied frames");

    // Slip the frames that first carry the new value, so that it shows only after the hunt
    note("a slip of one bit drops four frames, then the hunt finds the new offset");
    @(u_ret.frame_started);
    u_ret.slip_bits = 1;
    @(u_ret.frame_started);
    u_ret.gpio = 3'b111;
    changed = $realtime;
    wait_gpio(3'b111, 4us, "frames after a bit slip");
    if ($realtime - changed < 6 * 280ns) begin
      error($sformatf("retlink: slipped value delivered %0.2f us after the slip, before the new alignment",
                      ($realtime - changed) / 1us));
    end
    note($sformatf("slipped value on the pins %0.2f us after the slip", ($realtime - changed) / 1us));
    expect_reg(CNT_RET_CRC, 32'h4, "CNT_RET_CRC once the slipped frames are delivered");
    #(2us);
    expect_reg(CNT_RET_CRC, 32'h0, "CNT_RET_CRC after the new alignment");
    varied_frames("CNT_RET_CRC after varied frames at the new offset");
    stop_chip();
    u_ret.sending = 0;
    u_ret.clock_on = 0;
    drive_ret = 0;

    note("receive: the chip sends the GPIO inputs");
    start_chip(RECEIVE, OE_RET, 3'b000);
    u_ret.capture = 1;
    held = 3'b000;
    changed = $realtime;
    checked = 0;
    frames = 0;
    for (int step = 0; step < 12; step++) begin
      gpio_in = 3'(step * 5 + 1);
      held = gpio_in;
      changed = $realtime;
      repeat (9) begin
        @(u_ret.frame_received);
        frames++;
        value = {8'd0, u_ret.received[$]};
        if (!value[23] || value[19]) begin
          error($sformatf("return frame %06h: GPIO not valid or a USB message without traffic", value[23:0]));
        end
        if ($realtime - changed > 1us) begin
          checked++;
          if (value[22:20] != held) begin
            error($sformatf("return frame carries GPIO %03b, pins held %03b", value[22:20], held));
          end
        end
      end
    end
    if (u_ret.frames_bad != 0 || checked < 30) begin
      error($sformatf("receive: %0d bad frames, %0d frames checked", u_ret.frames_bad, checked));
    end
    note($sformatf("%0d frames received, %0d checked against the pins", frames, checked));
    stop_chip();
  endtask

  // Marker loss, uncorrectable codewords and relock
  task automatic run_lock();
    logic [31:0] status;
    logic [31:0] misses;
    logic [31:0] failures;
    int superframe;
    int status_superframe;
    int lost_at [$];
    int locked_at [$];
    int window_misses [2];
    int window_failures [2];
    bit locked;
    int events [5];

    load_case("lock");
    for (int index = 0; index < 5; index++) begin
      events[index] = case_header[16 + index];
    end
    power_on();
    start_receive_traffic();
    write_reg(LOOP, receive_loop);
    write_reg(AUDIO, 32'h10);
    start_chip(RECEIVE, OE_PIX | OE_RET | OE_I2S, 3'b111);
    u_video_sink.allow_resync = 1;
    u_i2s_sink.allow_resync = 1;
    gpio_allow_skip = 1;
    start_receive_checks();
    start_stream();
    wait_locked(80us, "lock");
    expect_lock_lost(0, "at the first lock");
    clear_counters();
    locked = 1;
    window_misses = '{0, 0};
    window_failures = '{0, 0};

    // Follow STATUS and the counters superframe by superframe
    while (u_fiber.position < u_fiber.word_count - 2 * 680) begin
      read_reg(STATUS, status);
      status_superframe = u_fiber.position / 680;
      read_reg(CNT_MARKER_MISS, misses);
      read_reg(CNT_UNCORRECTABLE, failures);
      superframe = u_fiber.position / 680;
      if (superframe >= events[1] && superframe < events[1] + 2 && u_video_sink.resyncs != 0) begin
        error($sformatf("lock: video lost %0d times across three missed markers", u_video_sink.resyncs));
      end
      if (misses != 0) begin
        note($sformatf("%0d missed markers counted by superframe %0d", misses, superframe));
        if (superframe >= events[0] && superframe < events[0] + 6) begin
          window_misses[0] += misses;
        end else if (superframe >= events[1] && superframe < events[1] + 6) begin
          window_misses[1] += misses;
        end else begin
          error($sformatf("lock: %0d missed markers counted in superframe %0d", misses, superframe));
        end
      end
      if (failures != 0) begin
        note($sformatf("%0d uncorrectable codewords counted by superframe %0d", failures, superframe));
        if (superframe >= events[2] && superframe < events[2] + 4) begin
          window_failures[0] += failures;
        end else if (superframe >= events[3] && superframe < events[3] + 4) begin
          window_failures[1] += failures;
        end else begin
          error($sformatf("lock: %0d uncorrectable codewords counted in superframe %0d", failures, superframe));
        end
      end
      if (locked && !status[0]) begin
        note($sformatf("lock lost in superframe %0d", status_superframe));
        lost_at.push_back(status_superframe);
      end
      if (!locked && status[0]) begin
        note($sformatf("lock regained in superframe %0d", status_superframe));
        locked_at.push_back(status_superframe);
      end
      locked = status[0];
    end
    expect_reg(CNT_HEADER_FAULT, case_header[15], "CNT_HEADER_FAULT");

    // The egress buffer runs dry once in each loss of lock
    expect_reg(CNT_EGRESS, {16'd0, 16'(lost_at.size())}, "CNT_EGRESS after the losses of lock");
    if (window_misses[0] != 3 || window_misses[1] != 4) begin
      error($sformatf("lock: %0d and %0d missed markers counted, expected 3 and 4", window_misses[0],
                      window_misses[1]));
    end
    if (window_failures[0] != 3 || window_failures[1] != 4) begin
      error($sformatf("lock: %0d and %0d uncorrectable codewords counted, expected 3 and 4", window_failures[0],
                      window_failures[1]));
    end

    // Lock holds through three misses or failures, falls at the fourth, and returns at the true position
    if (lost_at.size() != 2 || locked_at.size() != 2) begin
      error($sformatf("lock: lost %0d times and regained %0d times, expected twice each", lost_at.size(),
                      locked_at.size()));
    end else begin
      if (lost_at[0] < events[1] + 3 || lost_at[0] > events[1] + 5) begin
        error($sformatf("lock: lost in superframe %0d after misses from %0d", lost_at[0], events[1]));
      end
      if (lost_at[1] < events[3] || lost_at[1] > events[3] + 3) begin
        error($sformatf("lock: lost in superframe %0d after uncorrectable codewords in %0d", lost_at[1],
                        events[3]));
      end
      for (int index = 0; index < 2; index++) begin
        if (locked_at[index] - lost_at[index] < 4) begin
          error($sformatf("lock: regained %0d superframes after the loss, before three markers and a check",
                          locked_at[index] - lost_at[index]));
        end
      end
    end
    if (u_video_sink.state == 0 || u_video_sink.checked_since_sync < 1000) begin
      error($sformatf("lock: video followed %0d entries after the last gap", u_video_sink.checked_since_sync));
    end
    if (u_i2s_sink.state != 1 || u_i2s_sink.aligned_time < locked_at[$] * 6.8us) begin
      error("lock: audio did not come back after the last relock");
    end
    note($sformatf("video: %0d entries checked, %0d gaps; audio: %0d samples, %0d gaps", u_video_sink.checked,
                   u_video_sink.resyncs, u_i2s_sink.checked, u_i2s_sink.resyncs));
  endtask

  // Each domain reset alone in mid-traffic
  realtime last_reset = 0;

  task automatic reset_receive_domain(input string what, input logic [3:0] bits);
    int resyncs;
    int frames;
    int changes;
    bit reached;
    resyncs = u_video_sink.resyncs;
    frames = u_ret.frames_good;
    changes = gpio_changes;
    note($sformatf("reset %s", what));
    if (bits == 4'b0000) begin
      gpio_dir = 3'b000;
      rst_n = 1'b0;
      #(1ns);
      expect_pads('0, "receive, rst_n in mid-traffic");
      #(300ns);
      @(posedge core_clk);
      rst_n = 1'b1;
      last_reset = $realtime;
      expect_reg(ID, ID_VALUE, "ID right after rst_n");
      write_reg(LOOP, receive_loop);
      write_reg(AUDIO, 32'h10);
      start_chip(RECEIVE, OE_PIX | OE_RET | OE_I2S, 3'b111);
    end else begin
      write_reg(RESET, {28'd0, bits});
      // Released return pads rest at their pull-ups, while a driven ret_clk toggles
      if (bits[2]) begin
        repeat (40) begin
          if (ret_clk !== 1'b1 || ret_data !== 2'b11) begin
            error("return reset: ret_data or ret_clk still driven");
            break;
          end
          #(3.7ns);
        end
      end
      if (bits[0]) begin
        #(1us);
        if (vcxo_ctrl !== 1'b0 || pix_de !== 1'b0) begin
          error("pixel reset: vcxo_ctrl or pix_de not low");
        end
        expect_reg(FILL, 32'h0, "FILL in pixel reset");
      end
      #(2us);
      write_reg(RESET, 32'd0);
      last_reset = $realtime;
    end

    // Lock falls only with the wide or core datapath reset
    if (bits[1] || bits[3] || bits == 4'b0000) begin
      wait_status(2'b01, 2'b01, 80us, reached);
      if (!reached) begin
        error($sformatf("%s: no relock", what));
      end
    end else begin
      expect_reg(STATUS, 32'h1, $sformatf("%s: lock kept", what));
    end
    if (bits == 4'b0100) begin
      #(10us);
      if (u_video_sink.resyncs != resyncs) begin
        error("return reset disturbed the video");
      end
    end else begin
      wait_video(resyncs + 1, 1000, 100us, what);
    end
    #(4us);
    if (u_ret.frames_good < frames + 10) begin
      error($sformatf("%s: %0d return frames after the reset", what, u_ret.frames_good - frames));
    end
    if (gpio_changes <= changes) begin
      error($sformatf("%s: no GPIO change after the reset", what));
    end
  endtask

  task automatic wait_audio_after(input realtime since, input realtime limit, input string what);
    realtime start;
    start = $realtime;
    while (!(u_i2s_sink.state == 1 && u_i2s_sink.aligned_time > since && u_i2s_sink.checked_since_sync >= 16) &&
           $realtime - start < limit) begin
      #(1us);
    end
    if (!(u_i2s_sink.state == 1 && u_i2s_sink.aligned_time > since)) begin
      error($sformatf("%s: audio not back within %0.1f us", what, limit / 1us));
    end
  endtask

  // The resets case has no symbol errors, and the far end keeps its markers through a stopped fiber_clk, so a
  // restart of the receive interleaver decodes nothing but whole codewords of the stream
  localparam logic [6:0] CLEAN_COUNTERS [5] = '{CNT_CORRECTED, CNT_UNCORRECTABLE, CNT_HEADER_FAULT, CNT_MARKER_MISS,
                                               CNT_LOCK_LOSS};
  localparam string CLEAN_COUNTER_NAMES [5] = '{"CNT_CORRECTED", "CNT_UNCORRECTABLE", "CNT_HEADER_FAULT",
                                                "CNT_MARKER_MISS", "CNT_LOCK_LOSS"};

  bit clean_counters_read = 1;

  // Read the counters, each at 0 unless only clearing them
  task automatic read_clean_counters(input string what, input bit clearing);
    logic [31:0] value;
    foreach (CLEAN_COUNTERS[index]) begin
      read_reg(CLEAN_COUNTERS[index], value);
      if (!clearing && value != 0) begin
        error($sformatf("%s: %s reads %0d after the restart, expected 0", what, CLEAN_COUNTER_NAMES[index], value));
      end
    end
    clean_counters_read = 1;
  endtask

  task automatic start_resets_receive(input bit clear_clean_counters = 0);
    load_case("resets");
    power_on();
    start_receive_traffic();
    write_reg(LOOP, receive_loop);
    write_reg(AUDIO, 32'h10);
    start_chip(RECEIVE, OE_PIX | OE_RET | OE_I2S, 3'b111);
    u_video_sink.allow_resync = 1;
    u_i2s_sink.allow_resync = 1;
    u_ret.allow_loss = 1;
    gpio_allow_skip = 1;
    start_receive_checks();
    start_stream();
    wait_locked(80us, "resets");

    // Clear the counters that the restarts check while the first video arrives
    if (clear_clean_counters) begin
      clean_counters_read = 0;
      fork
        read_clean_counters("start", 1);
      join_none
    end
    wait_video(0, 1000, 100us, "start");
    while (!clean_counters_read) begin
      @(clean_counters_read);
    end
  endtask

  task automatic run_resets_receive();
    start_resets_receive();
    reset_receive_domain("pixel", 4'b0001);
    reset_receive_domain("return", 4'b0100);
    reset_receive_domain("wide", 4'b0010);
    reset_receive_domain("core datapath", 4'b1000);
    reset_receive_domain("rst_n", 4'b0000);
    wait_audio_after(last_reset, 120us, "rst_n");
    if (u_fiber.position >= u_fiber.word_count) begin
      error("resets: the stream ran out");
    end
    note($sformatf("video: %0d entries, %0d gaps; audio %0d samples, %0d gaps; %0d return frames",
                   u_video_sink.checked, u_video_sink.resyncs, u_i2s_sink.checked, u_i2s_sink.resyncs,
                   u_ret.frames_good));
  endtask

  // Long enough for the writer to fill a whole block of 340 words
  localparam realtime LINE_STOP = 10us;

  task automatic reset_transmit_domain(input string what, input logic [3:0] bits, input bit line_stopped = 0);
    int losses;
    int resyncs;
    int superframes;
    int samples;
    realtime start;
    logic [2:0] held;
    losses = u_fiber.losses;
    resyncs = u_video_check.resyncs;
    superframes = u_fiber.superframes;
    samples = audio_checked;
    note($sformatf("reset %s", what));

    // The GPIO pins, which the line samples, show 0 while the core datapath is in reset and then the return value again
    if (bits == 4'b1000) begin
      gpio_sent.push_back(3'b000);
      gpio_sent.push_back(u_ret.gpio);
    end
    if (bits == 4'b0000) begin
      gpio_dir = 3'b000;
      rst_n = 1'b0;
      #(1ns);
      u_fiber.capture = 0;
      #(300ns);
      @(posedge core_clk);
      rst_n = 1'b1;
      expect_reg(ID, ID_VALUE, "ID right after rst_n");
      start_chip(TRANSMIT, OE_FIBER, 3'b111);
      u_fiber.capture = 1;
    end else if (bits == 4'b0100) begin
      write_reg(RESET, {28'd0, bits});
      held = gpio;
      u_ret.gpio = u_ret.gpio + 3'd1;
      #(2us);
      if (gpio !== held) begin
        error("return reset: GPIO state delivered while the receiver is in reset");
      end
      write_reg(RESET, 32'd0);
    end else if (line_stopped) begin
      // The wide side has seen the reset before its clock stops, so the writer restarts without a reader
      write_reg(RESET, {28'd0, bits});
      #(2us);
      line_ref_on = 0;
      write_reg(RESET, 32'd0);
      #(LINE_STOP);
      line_ref_on = 1;
    end else begin
      pulse_reset(bits, 2us);
    end
    if (bits == 4'b0100) begin
      wait_gpio(u_ret.gpio, 5us, "GPIO after the return reset");
      #(10us);
      if (u_fiber.losses != losses || u_video_check.resyncs != resyncs) begin
        error("return reset disturbed the line");
      end
    end else begin
      wait_line_video(resyncs + 1, 1000, 120us, what);
      if (bits == 4'b0001 && u_fiber.losses != losses) begin
        error("pixel reset disturbed the line framing");
      end
    end
    if (u_fiber.superframes < superframes + 2) begin
      error($sformatf("%s: %0d superframes after the reset", what, u_fiber.superframes - superframes));
    end
    start = $realtime;
    while (audio_checked < samples + 16 && $realtime - start < 80us) begin
      #(1us);
    end
    if (audio_checked < samples + 16) begin
      error($sformatf("%s: no audio on the line after the reset", what));
    end
  endtask

  // Tokens that the source completes, counted as the transmit rules form them
  bit         token_counting = 0;
  int         source_tokens = 0;
  int         source_run = 0;
  logic [2:0] source_syncs = '0;

  always @(u_video_source.sent) begin
    logic [26:0] entry;
    entry = u_video_source.last_entry;
    if (token_counting) begin
      if (source_run > 0 && (entry[26] || entry[25:24] != source_syncs[1:0] || source_run == 64)) begin
        source_tokens++;
        source_run = 0;
      end
      if (entry[26]) begin
        source_tokens++;
      end else begin
        source_run++;
        source_syncs = {1'b0, entry[25:24]};
      end
    end
  end

  // Hold the line in reset so that the multiplexer stalls and the video overflows the 512-token ingress buffer
  task automatic run_ingress();
    logic [31:0] value;
    int low;
    int high;
    u_video_source.format_720p(40, 3);
    u_video_source.h_active = 320;
    u_video_source.h_front = 32;
    u_video_source.h_sync = 16;
    u_video_source.h_back = 48;
    power_on();
    write_reg(CTRL, 32'h0);
    write_reg(RESET, 32'h2);
    write_reg(CTRL, 32'h1);
    #(2us);
    note("line held in reset, video into the ingress buffer");
    token_counting = 1;
    drive_pix = 1;
    u_video_source.active = 1;
    while (source_tokens < 800) begin
      @(source_tokens);
    end
    u_video_source.active = 0;
    #(2us);

    // The last entries may still wait in the pixel pipeline, and the packer's four word slots and the multiplexer's
    // queue hold a few tokens beyond the buffer
    read_reg(CNT_INGRESS, value);
    low = source_tokens - 4 - 512 - 4 - 3;
    high = source_tokens - 512 - 4;
    note($sformatf("%0d tokens sent, CNT_INGRESS %0d", source_tokens, value));
    if (value < low || value > high) begin
      error($sformatf("ingress: CNT_INGRESS reads %0d, expected %0d to %0d for a 512-token buffer", value, low,
                      high));
    end
  endtask

  task automatic start_resets_transmit();
    u_video_source.format_720p(40, 3);
    u_video_source.h_active = 320;
    u_video_source.h_front = 32;
    u_video_source.h_sync = 16;
    u_video_source.h_back = 48;
    u_video_check.name = "transmit video";
    u_video_check.strict_start = 0;
    u_video_check.allow_resync = 1;
    u_video_check.clear();
    u_fiber.allow_resync = 1;
    audio_allow_resync = 1;
    gpio_sent_skip = 1;
    transmit_checks = 1;
    power_on();
    start_transmit_traffic();
    gpio_stepping = 1;
    u_ret.gpio = 3'b001;
    start_chip(TRANSMIT, OE_FIBER, 3'b111);
    #(200ns);
    u_fiber.capture = 1;
    wait_line_video(0, 2000, 100us, "start");
  endtask

  task automatic run_resets_transmit();
    start_resets_transmit();
    reset_transmit_domain("pixel", 4'b0001);
    reset_transmit_domain("return", 4'b0100);
    reset_transmit_domain("wide", 4'b0010);
    reset_transmit_domain("core datapath", 4'b1000);
    reset_transmit_domain("rst_n", 4'b0000);
    run_slow_core();
    reset_transmit_domain("core datapath with the line reference stopped", 4'b1000, 1);
    note($sformatf("%0d superframes, %0d framing losses, %0d entries, %0d gaps, %0d audio samples",
                   u_fiber.superframes, u_fiber.losses, u_video_check.checked, u_video_check.resyncs,
                   audio_checked));
  endtask

  // The last step of resets_tx alone
  task automatic run_line_stop();
    start_resets_transmit();
    reset_transmit_domain("core datapath with the line reference stopped", 4'b1000, 1);
  endtask

  // Session restarts with a stopped far clock

  // Restart bounds of the specification, section Stopped clocks. Each counts from the later of the first edge of the
  // returning clock at its pin and the last SCLK edge of the write that releases RESET.core_dp.
  localparam int LINE_RESTART_CORE_CYCLES = 300;
  localparam int LINE_RESTART_LINE_CLOCKS = 20;
  localparam int LOCK_RESTART_CORE_CYCLES = 640;
  localparam int LOCK_RESTART_LINE_CLOCKS = 1360;
  localparam int INGRESS_RESTART_PIXEL_CLOCKS = 80;
  localparam int INGRESS_RESTART_CORE_CYCLES = 20;
  localparam int INGRESS_RESTART_LINE_CLOCKS = 530;
  localparam int EGRESS_RESTART_PIXEL_CLOCKS = 600;
  localparam int EGRESS_RESTART_CORE_CYCLES = 300;
  localparam int EGRESS_RESTART_LINE_CLOCKS = 2150;
  localparam int RETURN_RESTART_RET_CLOCKS = 180;
  localparam int RETURN_RESTART_CORE_CYCLES = 10;
  localparam int FRAME_RESTART_LINE_CLOCKS = 30;

  // The egress bound leaves out the blanking ahead of the next active pixel. The resets case has lines of 416 pixel
  // clocks, 96 of them blanking, and three blanking lines a frame.
  localparam int STREAM_BLANKING_PIXEL_CLOCKS = 3 * 416 + 96;

  localparam realtime LINE_PERIOD = 10ns;

  string clock_of_run;

  // Limit for the returns outside the run's own session
  localparam realtime RESUME_LIMIT = 60us;

  localparam string RESTART_ORDER [4] = '{
    "clock stops, reset, clock starts, release",
    "clock stops, reset, release, clock starts",
    "reset, clock stops, clock starts, release",
    "reset, clock stops, release, clock starts"
  };

  function automatic realtime session_bound(input string clock);
    case (clock)
      "line_ref_clk": begin
        if (role == TRANSMIT) begin
          return LINE_RESTART_CORE_CYCLES * core_period + LINE_RESTART_LINE_CLOCKS * LINE_PERIOD;
        end
        return FRAME_RESTART_LINE_CLOCKS * LINE_PERIOD;
      end
      "fiber_clk": return LOCK_RESTART_CORE_CYCLES * core_period + LOCK_RESTART_LINE_CLOCKS * LINE_PERIOD;
      "ret_clk": return RETURN_RESTART_RET_CLOCKS * u_ret.period + RETURN_RESTART_CORE_CYCLES * core_period;
      default: begin
        if (role == TRANSMIT) begin
          return INGRESS_RESTART_PIXEL_CLOCKS * u_video_source.period + INGRESS_RESTART_CORE_CYCLES * core_period
                 + INGRESS_RESTART_LINE_CLOCKS * LINE_PERIOD;
        end
        return (EGRESS_RESTART_PIXEL_CLOCKS + STREAM_BLANKING_PIXEL_CLOCKS) * u_vcxo.nominal
               + EGRESS_RESTART_CORE_CYCLES * core_period + EGRESS_RESTART_LINE_CLOCKS * LINE_PERIOD;
      end
    endcase
  endfunction

  // Stop a far end that sends data only once it has launched the word for its next edge, 3 ns after a rising edge.
  // Stopped earlier, the fiber far end would launch a word that no edge takes, which moves its markers, and the video
  // source would show one entry on two edges.
  task automatic set_far_clock(input string clock, input bit running);
    case (clock)
      "line_ref_clk": line_ref_on = running;
      "fiber_clk": begin
        if (!running) begin
          @(posedge fiber_clk);
          #(3ns);
        end
        u_fiber.clock_on = running;
      end
      "ret_clk": u_ret.clock_on = running;
      "pix_clk": begin
        if (role == TRANSMIT) begin
          if (!running) begin
            @(posedge pix_clk);
            #(3ns);
          end
          u_video_source.active = running;
        end else begin
          u_vcxo.running = running;
        end
      end
      default: error($sformatf("no far clock %s", clock));
    endcase
  endtask

  // In receive the pixel domain runs on vcxo_clk, because the pixel source is the VCXO
  task automatic wait_far_edge(input string clock, output realtime returned);
    case (clock)
      "line_ref_clk": @(posedge line_ref_clk);
      "fiber_clk": @(posedge fiber_clk);
      "ret_clk": @(posedge ret_clk);
      default: begin
        if (role == TRANSMIT) begin
          @(posedge pix_clk);
        end else begin
          @(posedge vcxo_clk);
        end
      end
    endcase
    returned = $realtime;
  endtask

  // Counts before the restart, for the checks after it. A checker that is still searching needs no new gap.
  int restart_resyncs;
  int restart_samples;
  int restart_frames;
  int restart_changes;

  // Times of the first events after a restart
  bit         marker_watch = 0;
  realtime    marker_time = 0;
  bit         return_watch = 0;
  logic [2:0] return_value = 3'b000;
  realtime    return_time = 0;
  bit         video_watch = 0;
  realtime    video_from = 0;
  realtime    video_time = 0;
  bit         frame_watch = 0;
  realtime    frame_time = 0;
  bit         pixel_watch = 0;
  int         pixel_skip = 0;
  realtime    pixel_time = 0;

  localparam logic [23:0] LINE_MARKER = 24'hD29C35;

  always @(negedge fiber_clk) begin
    if (marker_watch && fiber_data === LINE_MARKER) begin
      marker_time = $realtime;
      marker_watch = 0;
    end
  end

  always @(gpio) begin
    if (return_watch && gpio === return_value) begin
      return_time = $realtime;
      return_watch = 0;
    end
  end

  // Line word p of a superframe was sampled 680 - p words before the next marker, on which the far end parses it
  always @(u_fiber.parsed) begin
    logic [23:0] header;
    int slot;
    int position;
    realtime sampled;
    for (int codeword = 0; codeword < 8 && video_watch; codeword++) begin
      slot = codeword == 0 ? 1 : 0;
      header = u_fiber.frame[340 * (codeword / 4) + 4 * slot + codeword % 4] ^ u_fiber.mask(codeword, slot);
      if (header[23:17] + header[16:10] + header[9:3] != 0) begin
        position = 340 * (codeword / 4) + 4 * (slot + 1) + codeword % 4;
        sampled = $realtime - (680 - position) * LINE_PERIOD;
        if (sampled > video_from && (video_time <= video_from || sampled < video_time)) begin
          video_time = sampled;
        end
      end
    end
    if (video_watch && video_time > video_from) begin
      video_watch = 0;
    end
  end

  always @(u_ret.frame_received) begin
    if (frame_watch) begin
      frame_time = $realtime;
      frame_watch = 0;
    end
  end

  // Skip three clocks, because the pixel side sends what it holds for two clocks after vcxo_clk returns, until it sees
  // the reset
  always @(negedge pix_clk) begin
    if (pixel_watch) begin
      if (pixel_skip > 0) begin
        pixel_skip--;
      end else if (pix_de === 1'b1) begin
        pixel_time = $realtime;
        pixel_watch = 0;
      end
    end
  end

  // Give the far end a new return GPIO value from the restart on, so that every frame it starts later carries it
  task automatic step_return_gpio();
    if (role == TRANSMIT) begin
      return_value = u_ret.gpio + 3'd1;
      u_ret.gpio = return_value;
      gpio_sent.push_back(return_value);
      return_watch = 1;
    end
  endtask

  task automatic start_watches();
    marker_watch = role == TRANSMIT;
    video_watch = role == TRANSMIT;
    video_from = $realtime;
    video_time = 0;
    frame_watch = role == RECEIVE;
    pixel_watch = role == RECEIVE;
    pixel_skip = 3;
    step_return_gpio();
  endtask

  // A block that the reader started before fiber_clk stopped is read on, words that the writer never wrote
  // included, so its codewords may count as uncorrectable until the reset flushes the decoder. Clear that count
  // once the reset has taken effect, so that the restart's own check starts from the release.
  task automatic clear_cut_codewords();
    logic [31:0] value;
    read_reg(CNT_UNCORRECTABLE, value);
  endtask

  // The wide side has not seen the reset while its clock is stopped, so only the core side can clear the old
  // session's lock here
  task automatic expect_unlocked_while_stopped(input string what, input realtime release_edge);
    logic [31:0] status;
    realtime sampled;
    sampled = $realtime + 16 * u_spi.half_period;
    read_reg(STATUS, status);
    if (status[0] !== 1'b0) begin
      error($sformatf("%s: STATUS reads %08h %0.2f us after the release of RESET.core_dp with %s stopped, %s",
                      what, status, (sampled - release_edge) / 1us, clock_of_run, "expected locked at 0"));
    end else begin
      note($sformatf("%s: STATUS reads %08h %0.2f us after the release of RESET.core_dp with %s stopped", what,
                     status, (sampled - release_edge) / 1us, clock_of_run));
    end
  endtask

  // Return the later of the first edge of the returning clock and the release of the core datapath reset
  task automatic restart_session(input string clock, input int order, output realtime restarted);
    realtime returned;
    realtime released;
    realtime release_edge;
    note($sformatf("%s: %s", clock, RESTART_ORDER[order]));
    if (role == TRANSMIT) begin
      restart_resyncs = u_video_check.resyncs + (u_video_check.state == 1);
      gpio_sent.push_back(3'b000);
      gpio_sent.push_back(u_ret.gpio);
    end else begin
      restart_resyncs = u_video_sink.resyncs + (u_video_sink.state == 1);
    end
    restart_samples = audio_checked;
    restart_frames = u_ret.frames_good;
    restart_changes = gpio_changes;
    if (order < 2) begin
      set_far_clock(clock, 0);
      #(2us);
      write_reg(RESET, 32'h8);
    end else begin
      write_reg(RESET, 32'h8);
      #(2us);
      set_far_clock(clock, 0);
    end
    #(2us);
    if (order % 2 == 0) begin
      if (clock == "fiber_clk") begin
        fork
          clear_cut_codewords();
        join_none
      end
      #(LINE_STOP);
      set_far_clock(clock, 1);
      wait_far_edge(clock, returned);
      #(2us);

      // The chip takes the write on its 40th rising SCLK edge
      fork
        begin
          repeat (40) @(posedge spi_sclk);
          start_watches();
        end
      join_none
      write_reg(RESET, 32'd0);
      restarted = u_spi.last_edge;
    end else begin
      write_reg(RESET, 32'd0);
      released = $realtime;
      release_edge = u_spi.last_edge;

      // Both reads take place inside the stop, which keeps its length
      if (clock == "fiber_clk") begin
        clear_cut_codewords();
        expect_unlocked_while_stopped($sformatf("%s order %0d", clock, order), release_edge);
      end
      if ($realtime > released + LINE_STOP) begin
        error($sformatf("%s order %0d: the reads outlast the stop", clock, order));
      end else begin
        #(released + LINE_STOP - $realtime);
      end
      set_far_clock(clock, 1);
      wait_far_edge(clock, returned);
      start_watches();
      restarted = returned;
    end
  endtask

  // Delays round to the bench's 1 ps precision, so a read timed onto the bound may land a fraction of it late
  task automatic check_resumed(input string what, input realtime restarted, input realtime resumed,
                               input realtime limit);
    if (resumed - restarted > limit + 1ps) begin
      error($sformatf("%s: back after %0.2f us, limit %0.2f us", what, (resumed - restarted) / 1us, limit / 1us));
    end else begin
      note($sformatf("%s: back after %0.2f us", what, (resumed - restarted) / 1us));
    end
  endtask

  // Print the session's figure, then check it against the bound
  task automatic report_restart(input string what, input int order, input bit seen, input realtime restarted,
                                input realtime resumed, input realtime bound);
    if (!seen) begin
      note($sformatf("FIGURE %s_order%0d_us none", test, order));
      error($sformatf("%s: not back within %0.1f us", what, RESUME_LIMIT / 1us));
    end else begin
      note($sformatf("FIGURE %s_order%0d_us %0.2f", test, order, (resumed - restarted) / 1us));
      check_resumed(what, restarted, resumed, bound);
    end
  endtask

  // Poll STATUS back to back so that one read takes the lock at the bound, and give the first read that shows it.
  // The chip takes STATUS within five core cycles of the eighth rising SCLK edge, 16 half periods into a frame of 84.
  task automatic poll_lock(input realtime restarted, input realtime bound, output bit locked, output realtime seen,
                           output realtime missed);
    logic [31:0] status;
    realtime frame;
    realtime start;
    realtime sample;
    frame = 84 * u_spi.half_period;
    sample = 16 * u_spi.half_period + 5 * core_period;
    start = restarted + bound - sample;
    start -= frame * $floor((start - $realtime) / frame);
    locked = 0;
    missed = restarted;
    while (start + sample - restarted <= RESUME_LIMIT) begin
      #(start - $realtime);
      read_reg(STATUS, status);
      if (status[0]) begin
        locked = 1;
        seen = start + sample;
        return;
      end
      missed = start + sample;
      start += frame;
    end
  endtask

  // Transmit: the far receiver frames the line again, then video, audio and return GPIO follow
  task automatic check_transmit_restart(input string what, input int order, input realtime restarted);
    int superframes;
    realtime bound;
    realtime start;
    bound = session_bound(clock_of_run);
    superframes = u_fiber.superframes;

    // The new superframe's marker
    while (marker_watch && $realtime - restarted < RESUME_LIMIT) begin
      #(10ns);
    end
    if (clock_of_run == "line_ref_clk") begin
      report_restart({what, ", first marker"}, order, !marker_watch, restarted, marker_time, bound);
    end else if (marker_watch) begin
      error($sformatf("%s: no marker within %0.1f us", what, RESUME_LIMIT / 1us));
    end else begin
      note($sformatf("%s, first marker: after %0.2f us", what, (marker_time - restarted) / 1us));
    end
    marker_watch = 0;

    while (u_fiber.superframes == superframes && $realtime - restarted < RESUME_LIMIT) begin
      #(100ns);
    end
    if (u_fiber.superframes == superframes) begin
      error($sformatf("%s: no superframe framed within %0.1f us", what, RESUME_LIMIT / 1us));
    end else begin
      check_resumed({what, ", first superframe framed"}, restarted, $realtime, RESUME_LIMIT);
    end

    // The line samples the GPIO pins, which show the return link's value or 0 in reset
    while (return_watch && $realtime - restarted < RESUME_LIMIT) begin
      #(20ns);
    end
    if (clock_of_run == "ret_clk") begin
      report_restart({what, ", return GPIO"}, order, !return_watch, restarted, return_time, bound);
    end else if (return_watch) begin
      error($sformatf("%s: return GPIO not on the pins within %0.1f us", what, RESUME_LIMIT / 1us));
    end else begin
      check_resumed({what, ", return GPIO"}, restarted, return_time, RESUME_LIMIT);
    end
    return_watch = 0;

    // Video on the line
    while (video_watch && $realtime - restarted < RESUME_LIMIT) begin
      #(100ns);
    end
    if (clock_of_run == "pix_clk") begin
      report_restart({what, ", first video word on the line"}, order, !video_watch, restarted, video_time, bound);
    end else if (!video_watch) begin
      note($sformatf("%s, first video word on the line: after %0.2f us", what, (video_time - restarted) / 1us));
    end
    video_watch = 0;

    wait_line_video(restart_resyncs, 1000, 120us, what);
    start = $realtime;
    while (audio_checked < restart_samples + 16 && $realtime - start < 80us) begin
      #(1us);
    end
    if (audio_checked < restart_samples + 16) begin
      error($sformatf("%s: no audio on the line after the restart", what));
    end
  endtask

  // Receive: lock returns, then video, return frames and GPIO follow
  task automatic check_receive_restart(input string what, input int order, input realtime restarted);
    bit reached;
    bit locked;
    realtime seen;
    realtime missed;
    realtime bound;
    bound = session_bound(clock_of_run);

    // Lock
    if (clock_of_run == "fiber_clk") begin
      poll_lock(restarted, bound, locked, seen, missed);

      // The first read comes within 5 us, before the link can lock again, so a lock that it shows is left over from
      // before the reset
      if (locked && missed == restarted) begin
        error($sformatf("%s: STATUS shows a lock at the first read, %0.2f us after the restart", what,
                        (seen - restarted) / 1us));
      end
      note($sformatf("%s: STATUS shows no lock %0.2f us after the restart", what, (missed - restarted) / 1us));
      report_restart({what, ", lock"}, order, locked, restarted, seen, bound);

      // Read the counters while the video returns, when the SPI port is free
      clean_counters_read = 0;
      fork
        read_clean_counters(what, 0);
      join_none
    end else begin
      wait_status(2'b01, 2'b01, RESUME_LIMIT, reached);
      if (!reached) begin
        error($sformatf("%s: no relock within %0.1f us", what, RESUME_LIMIT / 1us));
      end else begin
        check_resumed({what, ", lock"}, restarted, $realtime, RESUME_LIMIT);
      end
    end

    // First return frame at the far end
    while (frame_watch && $realtime - restarted < RESUME_LIMIT) begin
      #(100ns);
    end
    if (clock_of_run == "line_ref_clk") begin
      report_restart({what, ", first return frame"}, order, !frame_watch, restarted, frame_time, bound);
    end else if (frame_watch) begin
      error($sformatf("%s: no return frames within %0.1f us", what, RESUME_LIMIT / 1us));
    end else begin
      check_resumed({what, ", first return frame"}, restarted, frame_time, RESUME_LIMIT);
    end
    frame_watch = 0;

    // First active pixel at the pins
    while (pixel_watch && $realtime - restarted < RESUME_LIMIT) begin
      #(100ns);
    end
    if (clock_of_run == "pix_clk") begin
      report_restart({what, ", first pixel"}, order, !pixel_watch, restarted, pixel_time, bound);
    end else if (!pixel_watch) begin
      note($sformatf("%s, first pixel: after %0.2f us", what, (pixel_time - restarted) / 1us));
    end
    pixel_watch = 0;

    wait_video(restart_resyncs, 1000, 100us, what);

    // One gap for the reset, so that nothing but the stream reaches the pins in between
    if (clock_of_run == "fiber_clk" && u_video_sink.resyncs != restart_resyncs) begin
      error($sformatf("%s: %0d video gaps since the restart, expected 1", what,
                      u_video_sink.resyncs - restart_resyncs + 1));
    end
    #(4us);
    if (u_ret.frames_good < restart_frames + 10) begin
      error($sformatf("%s: %0d return frames after the restart", what, u_ret.frames_good - restart_frames));
    end
    if (gpio_changes <= restart_changes) begin
      error($sformatf("%s: no GPIO change after the restart", what));
    end
    wait (clean_counters_read);
  endtask

  // Run the orders that +orders= lists, as digits in the order given, or all four
  task automatic run_restart(input bit restart_role, input string clock);
    realtime restarted;
    string what;
    string orders = "0123";
    int order;
    void'($value$plusargs("orders=%s", orders));
    if (orders.len() == 0) begin
      error("restart: no orders to run");
      return;
    end
    for (int index = 0; index < orders.len(); index++) begin
      if (orders[index] < "0" || orders[index] > "3") begin
        error($sformatf("restart: no order %s in %s", orders.substr(index, index), orders));
        return;
      end
    end
    clock_of_run = clock;
    if (restart_role == TRANSMIT) begin
      start_resets_transmit();
    end else begin
      // The first restart comes before audio frame 0 reaches the pins
      u_i2s_sink.strict_start = 0;
      start_resets_receive(clock == "fiber_clk");
    end
    note($sformatf("restart bound %0.2f us, orders %s", session_bound(clock) / 1us, orders));
    for (int index = 0; index < orders.len(); index++) begin
      order = orders[index] - "0";
      what = $sformatf("%s order %0d", clock, order);
      restart_session(clock, order, restarted);
      if (restart_role == TRANSMIT) begin
        check_transmit_restart(what, order, restarted);
      end else begin
        check_receive_restart(what, order, restarted);
      end
    end
    if (restart_role == RECEIVE && u_fiber.position >= u_fiber.word_count) begin
      error("restart: the stream ran out");
    end
  endtask

  // Restarts after two core datapath resets in one stop

  // Let exactly count rising edges of line_ref_clk through, then hold it low again
  task automatic pass_line_edges(input int count);
    if (count > 0) begin
      line_ref_on = 1;
      repeat (count) @(posedge line_ref_clk);
      line_ref_on = 0;
    end
  endtask

  // Each try stops line_ref_clk this many edges after the chip takes the write that releases RESET.wide. The wide
  // side then leaves reset with its run flag synchronizer at its reset value, before the writer starts its session.
  localparam int TWICE_STOP_EDGES [8] = '{2, 3, 4, 5, 6, 8, 10, 12};

  task automatic restart_line_twice(input int stop_edges, output realtime restarted);
    realtime returned;
    restart_resyncs = u_video_check.resyncs + (u_video_check.state == 1);
    restart_samples = audio_checked;
    gpio_sent.push_back(3'b000);
    gpio_sent.push_back(u_ret.gpio);

    // Wide reset, stopped a few edges after its release
    write_reg(RESET, 32'h2);
    #(1us);
    fork
      begin
        repeat (40) @(posedge spi_sclk);
        repeat (stop_edges) @(posedge line_ref_clk);
        line_ref_on = 0;
      end
    join_none
    write_reg(RESET, 32'd0);
    #(1us);

    // One edge, then a core datapath reset with one more edge inside it
    pass_line_edges(1);
    write_reg(RESET, 32'h8);
    #(1us);
    pass_line_edges(1);
    write_reg(RESET, 32'd0);
    #(1us);

    // Three edges after the writer's new session, then the second reset with the clock stopped
    pass_line_edges(3);
    #(1us);
    pulse_reset(4'b1000, 1us);
    #(1us);
    line_ref_on = 1;
    wait_far_edge("line_ref_clk", returned);
    start_watches();
    restarted = returned;
  endtask

  // The new superframe's marker within the bound and a superframe framed, which keeps a try short
  task automatic check_first_marker(input string what, input int order, input realtime restarted);
    int superframes;
    superframes = u_fiber.superframes;
    while (marker_watch && $realtime - restarted < RESUME_LIMIT) begin
      #(10ns);
    end
    report_restart({what, ", first marker"}, order, !marker_watch, restarted, marker_time,
                   session_bound(clock_of_run));
    marker_watch = 0;
    video_watch = 0;
    return_watch = 0;
    while (u_fiber.superframes == superframes && $realtime - restarted < RESUME_LIMIT) begin
      #(100ns);
    end
    if (u_fiber.superframes == superframes) begin
      error($sformatf("%s: no superframe framed within %0.1f us", what, RESUME_LIMIT / 1us));
    end
  endtask

  task automatic run_line_twice();
    realtime restarted;
    string what;
    clock_of_run = "line_ref_clk";
    start_resets_transmit();
    note($sformatf("restart bound %0.2f us, %0d tries", session_bound(clock_of_run) / 1us, $size(TWICE_STOP_EDGES)));
    foreach (TWICE_STOP_EDGES[index]) begin
      what = $sformatf("line_ref_clk stopped %0d edges after the wide release, two resets", TWICE_STOP_EDGES[index]);
      note(what);
      restart_line_twice(TWICE_STOP_EDGES[index], restarted);
      if (index == $size(TWICE_STOP_EDGES) - 1) begin
        check_transmit_restart(what, index, restarted);
      end else begin
        check_first_marker(what, index, restarted);
      end
    end
  endtask

  // Restarts with line_ref_clk stopped as the transmit session starts

  // Each try stops line_ref_clk this many edges after the chip takes the write that releases RESET.core_dp. The
  // reader joins the new session within the first few edges, and reads its first word only once the writer has
  // written 257 words, about 200 edges later. The writer fills its first block meanwhile.
  localparam int START_STOP_EDGES [3] = '{8, 40, 150};

  // Long enough for the writer to reach word 339 of its first block
  localparam realtime START_STOP = 5us;

  task automatic restart_line_start(input int stop_edges, output realtime restarted);
    realtime returned;
    bit stopped;
    restart_resyncs = u_video_check.resyncs + (u_video_check.state == 1);
    restart_samples = audio_checked;
    gpio_sent.push_back(3'b000);
    gpio_sent.push_back(u_ret.gpio);
    write_reg(RESET, 32'h8);
    #(1us);

    // Count the edges from the release on
    stopped = 0;
    fork
      begin
        repeat (40) @(posedge spi_sclk);
        repeat (stop_edges) @(posedge line_ref_clk);
        line_ref_on = 0;
        stopped = 1;
      end
    join_none
    write_reg(RESET, 32'd0);
    while (!stopped) begin
      @(stopped);
    end
    #(START_STOP);
    line_ref_on = 1;
    wait_far_edge("line_ref_clk", returned);
    start_watches();
    restarted = returned;
  endtask

  task automatic run_line_start();
    realtime restarted;
    string what;
    clock_of_run = "line_ref_clk";
    start_resets_transmit();
    note($sformatf("restart bound %0.2f us, %0d tries", session_bound(clock_of_run) / 1us, $size(START_STOP_EDGES)));
    foreach (START_STOP_EDGES[index]) begin
      what = $sformatf("line_ref_clk stopped %0d edges after the release", START_STOP_EDGES[index]);
      note(what);
      restart_line_start(START_STOP_EDGES[index], restarted);
      if (index == $size(START_STOP_EDGES) - 1) begin
        check_transmit_restart(what, index, restarted);
      end else begin
        check_first_marker(what, index, restarted);
      end
    end
  endtask

  // Restarts after two core datapath resets with pix_clk stopped between them

  // Each try stops pix_clk this many edges after the chip takes the write that releases the first RESET.core_dp. One
  // of them stops it within the two pixel clocks after the pixel side has seen the core come up, while its report
  // still shows the core down, so that the second reset finds a frozen report.
  localparam int TWICE_PIXEL_STOP_EDGES [3] = '{8, 9, 10};

  // pix_clk returns this long after the chip takes the write that releases the second RESET.core_dp. That is after
  // the core side's first sample of the report and before a core side that took the frozen report comes up, so that
  // the pixel side still writes one entry before it sees the reset.
  localparam realtime TWICE_PIXEL_RETURN = 60ns;

  // The stop falls near this column of an active line, so that the entry in flight is a pixel and forms a token
  localparam int TWICE_PIXEL_COLUMN = 160;

  // Wait for the edge after which the source reaches the column in about lead
  task automatic wait_source_column(input int column, input realtime lead);
    int line_length;
    int wanted;
    line_length = u_video_source.h_active + u_video_source.h_front + u_video_source.h_sync + u_video_source.h_back;
    wanted = column - int'(lead / u_video_source.period);
    wanted = ((wanted % line_length) + line_length) % line_length;
    do begin
      @(posedge pix_clk);
    end while (u_video_source.x != wanted);
  endtask

  // Entries on the line since its last gap that do not continue back from the newest in the source's order. Pixels
  // ahead of the first blanking after a gap carry the far end's syncs from before it, so only their colour counts.
  function automatic int foreign_line_entries();
    logic [26:0] seen;
    logic [26:0] sent;
    int matched;
    matched = 0;
    while (matched < u_video_check.history_count && matched < $size(u_video_check.history)
           && u_video_check.index - 1 - matched >= 0) begin
      seen = u_video_check.history[(u_video_check.history_count - 1 - matched) % $size(u_video_check.history)];
      sent = u_video_check.expected[u_video_check.index - 1 - matched];
      if (seen[26] != sent[26] || (seen[26] ? seen[23:0] != sent[23:0] : seen[25:24] != sent[25:24])) begin
        break;
      end
      matched++;
    end
    return u_video_check.history_count - matched;
  endfunction

  task automatic restart_pixel_twice(input int stop_edges, output realtime restarted);
    realtime returned;
    realtime start;
    realtime lead;
    bit stopped;
    restart_resyncs = u_video_check.resyncs + (u_video_check.state == 1);
    restart_samples = audio_checked;
    gpio_sent.push_back(3'b000);
    gpio_sent.push_back(u_ret.gpio);

    // Time the write up to the edge on which the chip takes it
    start = $realtime;
    fork
      begin
        repeat (40) @(posedge spi_sclk);
        lead = $realtime - start;
      end
    join_none
    write_reg(RESET, 32'h8);
    #(1us);

    // Release the first reset and stop pix_clk as the pixel side sees the core come up
    wait_source_column(TWICE_PIXEL_COLUMN, lead + stop_edges * u_video_source.period);
    stopped = 0;
    fork
      begin
        repeat (40) @(posedge spi_sclk);
        repeat (stop_edges) @(posedge pix_clk);
        #(3ns);
        u_video_source.active = 0;
        stopped = 1;
      end
    join_none
    write_reg(RESET, 32'd0);
    while (!stopped) begin
      @(stopped);
    end
    #(1us);

    // Second reset inside the stop, with pix_clk back just after its release
    gpio_sent.push_back(3'b000);
    gpio_sent.push_back(u_ret.gpio);
    write_reg(RESET, 32'h8);
    #(1us);
    fork
      begin
        repeat (40) @(posedge spi_sclk);
        #(TWICE_PIXEL_RETURN);
        u_video_source.active = 1;
      end
    join_none
    write_reg(RESET, 32'd0);
    wait_far_edge("pix_clk", returned);
    start_watches();
    restarted = returned;
  endtask

  // The line's video from the gap on, then the restart's bound
  task automatic check_pixel_twice(input string what, input int order, input realtime restarted, input bit full);
    int foreign;
    wait_line_video(restart_resyncs, 100, RESUME_LIMIT, what);
    foreign = foreign_line_entries();
    if (foreign != 0) begin
      error($sformatf("%s: %0d entries on the line after the gap that the source did not send in that order", what,
                      foreign));
    end else begin
      note($sformatf("%s: %0d entries on the line since the gap, all the source's own", what,
                     u_video_check.history_count));
    end
    if (full) begin
      check_transmit_restart(what, order, restarted);
    end else begin
      report_restart({what, ", first video word on the line"}, order, !video_watch, restarted, video_time,
                     session_bound(clock_of_run));
      marker_watch = 0;
      video_watch = 0;
      return_watch = 0;
    end
  endtask

  task automatic run_pixel_twice();
    realtime restarted;
    string what;
    clock_of_run = "pix_clk";
    start_resets_transmit();
    note($sformatf("restart bound %0.2f us, %0d tries", session_bound(clock_of_run) / 1us,
                   $size(TWICE_PIXEL_STOP_EDGES)));
    foreach (TWICE_PIXEL_STOP_EDGES[index]) begin
      what = $sformatf("pix_clk stopped %0d edges after the first release, two resets", TWICE_PIXEL_STOP_EDGES[index]);
      note(what);
      restart_pixel_twice(TWICE_PIXEL_STOP_EDGES[index], restarted);
      check_pixel_twice(what, index, restarted, index == $size(TWICE_PIXEL_STOP_EDGES) - 1);
    end
  endtask

  // Idle words inside the transmit line, counted by gap
  bit      line_gaps_on = 0;
  bit      line_in_gap = 0;
  int      line_gaps = 0;
  int      line_idle_words = 0;
  realtime line_last_gap = 0;

  always @(negedge fiber_clk) begin
    if (line_gaps_on && fiber_data === 24'h555555) begin
      if (!line_in_gap) begin
        line_gaps++;
        line_last_gap = $realtime;
      end
      line_idle_words++;
      line_in_gap = 1;
    end else begin
      line_in_gap = 0;
    end
  end

  // A core clock slower than the line leaves the transmit reader without words
  task automatic run_slow_core();
    logic [31:0] value;
    realtime nominal;
    int resyncs;
    note("core clock at 12 ns: the line runs short of words");
    expect_reg(CNT_LINE_UNDERRUN, 32'h0, "CNT_LINE_UNDERRUN at the nominal clocks");
    resyncs = u_video_check.resyncs;
    nominal = core_period;
    line_gaps = 0;
    line_idle_words = 0;
    line_in_gap = 0;
    line_gaps_on = 1;
    core_period = 12ns;
    #(40us);
    core_period = nominal;

    // Wait until the writer is ahead again and no gap has come for 10 us
    line_last_gap = $realtime;
    while ($realtime - line_last_gap < 10us) begin
      #(1us);
    end
    line_gaps_on = 0;
    read_reg(CNT_LINE_UNDERRUN, value);
    note($sformatf("%0d idle words in %0d gaps, CNT_LINE_UNDERRUN %0d", line_idle_words, line_gaps, value));
    if (line_gaps < 2 || value != line_gaps) begin
      error($sformatf("slow core: CNT_LINE_UNDERRUN reads %0d for %0d gaps in the line", value, line_gaps));
    end
    wait_line_video(resyncs + 1, 1000, 120us, "slow core");
  endtask

  // Fill step to the VCXO control pin
  realtime ctrl_edges [$];
  bit      ctrl_levels [$];
  realtime pixel_edges [$];
  realtime gpio_edges [$];

  always @(vcxo_ctrl) begin
    ctrl_edges.push_back($realtime);
    ctrl_levels.push_back(vcxo_ctrl === 1'b1);
    if (ctrl_edges.size() > 4096) begin
      void'(ctrl_edges.pop_front());
      void'(ctrl_levels.pop_front());
    end
  end

  always @(gpio) begin
    gpio_edges.push_back($realtime);
  end

  always @(posedge vcxo_clk) begin
    pixel_edges.push_back($realtime);
    if (pixel_edges.size() > 4096) begin
      void'(pixel_edges.pop_front());
    end
  end

  function automatic int pixel_clocks_between(input realtime start_time, input realtime end_time);
    int clocks;
    clocks = 0;
    foreach (pixel_edges[index]) begin
      if (pixel_edges[index] > start_time && pixel_edges[index] <= end_time) begin
        clocks++;
      end
    end
    return clocks;
  endfunction

  function automatic realtime first_ctrl_edge(input realtime after);
    foreach (ctrl_edges[index]) begin
      if (ctrl_edges[index] > after) begin
        return ctrl_edges[index];
      end
    end
    return 0;
  endfunction

  // Time each run item of codeword 0 from its egress write to the rising edge of vcxo_ctrl
  task automatic measure_write_path(output int measured);
    realtime write_time;
    realtime latency;
    realtime shortest;
    realtime longest;
    int rise;
    measured = 0;
    shortest = 1s;
    longest = 0;
    foreach (gpio_edges[index]) begin
      write_time = gpio_edges[index] - core_period;
      rise = -1;
      foreach (ctrl_edges[edge_index]) begin
        if (ctrl_edges[edge_index] > write_time) begin
          rise = edge_index;
          break;
        end
      end

      // Take only steps from a steady low pin to a steady high one
      if (rise < 1 || rise + 1 >= ctrl_edges.size() || !ctrl_levels[rise]) continue;
      if (write_time - ctrl_edges[rise - 1] < 4 * 13.468ns) continue;
      if (ctrl_edges[rise + 1] - ctrl_edges[rise] < 6 * 13.468ns) continue;
      latency = ctrl_edges[rise] - write_time;
      note($sformatf("egress write at %0.1f ns, vcxo_ctrl rises %0.2f pixel clocks later", write_time / 1ns,
                     latency / 13.468ns));
      measured++;
      if (latency < shortest) shortest = latency;
      if (latency > longest) longest = latency;
      if (latency < 6 * 13.467ns || latency > 10 * 13.468ns + core_period + 0.1ns) begin
        error($sformatf("vcxo: vcxo_ctrl rises %0.1f ns after the egress write", latency / 1ns));
      end
    end
    if (measured < 5) begin
      error($sformatf("vcxo: %0d egress writes timed to vcxo_ctrl", measured));
    end else begin
      note($sformatf("%0d egress writes reach vcxo_ctrl after %0.2f to %0.2f pixel clocks", measured,
                     shortest / 13.468ns, longest / 13.468ns));
      $display("FIGURE vcxo_write_clocks %0d", int'($ceil(longest / 13.468ns)));
    end
  endtask

  // While the output waits and the integral is 0, the duty is exactly half and the pin changes on every pixel clock
  task automatic check_half_duty(input string what);
    int toggles;
    logic previous;
    note($sformatf("duty at exactly half %s", what));
    repeat (20) @(posedge vcxo_clk);
    #(1ns);
    toggles = 0;
    previous = vcxo_ctrl;
    repeat (200) begin
      @(posedge vcxo_clk);
      #(1ns);
      if (vcxo_ctrl !== previous) toggles++;
      previous = vcxo_ctrl;
    end
    if (toggles != 200) begin
      error($sformatf("vcxo: vcxo_ctrl changed on %0d of 200 pixel clocks %s", toggles, what));
    end
  endtask

  task automatic run_vcxo();
    logic [31:0] value;
    realtime enabled;
    realtime write_delay;
    realtime step;
    realtime first_edge;
    int clocks;
    int measured;

    // Each superframe carries one run of 64 entries in codeword 0, just ahead of the GPIO state, and 442 more in
    // codeword 4. One entry above the pixel rate makes the fill before codeword 0 creep up through the band in
    // which a step of 64 crosses both rails of kp 255, starting about 50 below setpoint 300.
    note("run items written into the egress buffer, kp 255, ki 0, setpoint 300");
    u_fiber.live_entries = '{64, 0, 0, 0, 442, 0, 0, 0};
    u_fiber.live_gpio_step = 1;
    u_fiber.live = 1;
    power_on();
    write_reg(LOOP, 32'h012C00FF);
    start_chip(RECEIVE, OE_RET | OE_I2S, 3'b111);
    start_receive_traffic();
    start_stream();

    check_half_duty("before the output starts");
    wait_locked(80us, "vcxo");
    gpio_edges.delete();
    #(140us);
    measure_write_path(measured);
    read_reg(FILL, value);
    if (value[11:0] < 32) begin
      error($sformatf("vcxo: FILL is %0d with video flowing", value[11:0]));
    end

    note("measure the register write delay on the pixel pads");
    fork
      write_reg(OE, {27'd0, OE_PIX | OE_RET | OE_I2S});
      begin
        wait (pix_de === 1'b0 || pix_hs === 1'b0 || pix_vs === 1'b0 || pix_data !== 24'hFFFFFF);
        enabled = $realtime;
      end
    join
    write_delay = enabled - u_spi.last_edge;
    note($sformatf("a write reaches the pads %0.1f ns after the 40th SCLK edge", write_delay / 1ns));

    // Drop the setpoint to 0 without restarting the output, so that kp 255 drives the duty to its top rail
    note("kp 255, ki 0, setpoint 0, then RESET.core_dp");
    write_reg(LOOP, 32'h000000FF);
    #(3us);
    if (ctrl_edges.size() > 0 && $realtime - ctrl_edges[$] < 2.5us) begin
      error($sformatf("vcxo: vcxo_ctrl still toggles with the loop saturated (last edge %0.1f ns ago)",
                      ($realtime - ctrl_edges[$]) / 1ns));
    end
    if (vcxo_ctrl !== 1'b1) begin
      error("vcxo: vcxo_ctrl is not high with the fill above the setpoint");
    end

    // The core datapath reset empties the egress buffer, and the stopped output leaves the duty at half
    write_reg(RESET, 32'h8);
    step = u_spi.last_edge + write_delay;
    #(1us);
    first_edge = first_ctrl_edge(step);
    if (first_edge == 0) begin
      error("vcxo: vcxo_ctrl did not move after the fill step");
    end else begin
      clocks = pixel_clocks_between(step, first_edge);
      note($sformatf("vcxo_ctrl changes %0.1f ns after the step, on pixel clock %0d", (first_edge - step) / 1ns,
                     clocks));
      $display("FIGURE vcxo_latency_clocks %0d", clocks);
      if (clocks > 8) begin
        error($sformatf("vcxo: %0d pixel clocks from the fill step to vcxo_ctrl", clocks));
      end
    end
    write_reg(RESET, 32'h0);
    write_reg(LOOP, receive_loop);
    wait_locked(80us, "after the step");

    // Build up the integral with setpoint 0 and ki 255, hold it with both gains at 0, then reset the pixel domain
    // with a setpoint that the output does not reach soon
    note("RESET.pix clears the integral");
    write_reg(LOOP, 32'h0000FF00);
    #(20us);
    write_reg(LOOP, 32'h0FFF0000);
    pulse_reset(4'b0001, 1us);
    #(1us);
    check_half_duty("after RESET.pix");
  endtask

  // USB link messages: state, commands and results
  localparam int KIND_STATE = 1;
  localparam int KIND_SETUP = 2;
  localparam int KIND_OUT0 = 3;
  localparam int KIND_OUT1 = 4;
  localparam int KIND_IN = 5;
  localparam int KIND_ACK = 8;
  localparam int KIND_NAK = 9;
  localparam int KIND_STALL = 10;
  localparam int KIND_SILENT = 11;
  localparam int KIND_DATA0 = 12;
  localparam int KIND_DATA1 = 13;

  logic [18:0] packet_header [$];
  logic [7:0]  packet_bytes [$][$];
  logic [2:0]  far_state = 3'd7;
  logic [1:0]  far_session = 2'd0;
  logic [4:0]  state_messages [$];
  logic [7:0]  assembling [$];
  logic [18:0] assembling_header = '0;
  bit          assembling_open = 0;
  int          usb_states_seen = 0;

  function automatic logic [18:0] usb_header(input int kind, input logic [1:0] session, input bit toggle,
                                             input logic [6:0] address, input logic [3:0] endpoint);
    return {1'b0, 4'(kind), session, toggle, address, endpoint};
  endfunction

  // Cut a data packet into data messages, CRC16 included
  task automatic usb_packet_messages(input logic [18:0] header, input logic [7:0] data [$],
                                     ref logic [18:0] messages [$]);
    logic [7:0] bytes [$];
    logic [15:0] crc;
    messages.push_back(header);
    crc = u_usb.crc16(data);
    bytes = data;
    bytes.push_back(crc[7:0]);
    bytes.push_back(crc[15:8]);
    for (int index = 0; index < bytes.size(); index += 2) begin
      if (index + 1 < bytes.size()) begin
        messages.push_back({1'b1, index + 2 >= bytes.size(), 1'b0, bytes[index], bytes[index + 1]});
      end else begin
        messages.push_back({1'b1, 1'b1, 1'b1, bytes[index], 8'h00});
      end
    end
  endtask

  // Reassemble messages from the far side of the chip
  task automatic take_usb_message(input logic [18:0] message);
    if (!message[18]) begin
      if (assembling_open) begin
        error($sformatf("USB packet %05h cut short by %05h", assembling_header, message));
        assembling_open = 0;
      end
      if (message[17:14] == KIND_STATE) begin
        far_state = message[2:0];
        far_session = message[4:3];
        state_messages.push_back(message[4:0]);
        usb_states_seen++;
      end else if (message[17:14] inside {KIND_SETUP, KIND_OUT0, KIND_OUT1, KIND_DATA0, KIND_DATA1}) begin
        assembling_header = message;
        assembling.delete();
        assembling_open = 1;
      end else begin
        packet_header.push_back(message);
        packet_bytes.push_back(assembling);
      end
    end else if (assembling_open) begin
      assembling.push_back(message[15:8]);
      if (!message[16]) begin
        assembling.push_back(message[7:0]);
      end
      if (message[17]) begin
        packet_header.push_back(assembling_header);
        packet_bytes.push_back(assembling);
        assembling_open = 0;
      end
    end else begin
      error($sformatf("USB data message %05h outside a packet", message));
    end
  endtask

  always @(u_fiber.parsed) begin
    while (u_fiber.usb_messages.size() > 0) begin
      take_usb_message(u_fiber.usb_messages.pop_front());
    end
  end

  always @(u_ret.frame_received) begin
    if (role == RECEIVE && u_ret.received[$][19]) begin
      take_usb_message(u_ret.received[$][18:0]);
    end
  end

  // Fill a packet of the largest size, so that every word of the chip's packet buffers is written
  task automatic long_packet(input logic [7:0] first, output logic [7:0] bytes [$]);
    bytes.delete();
    for (int index = 0; index < 64; index++) begin
      bytes.push_back(first + 8'(index * 37));
    end
  endtask

  // Wait for a packet of one kind and return its header and bytes
  task automatic wait_packet(input int kind, input realtime limit, output logic [18:0] header,
                             output logic [7:0] bytes [$], output bit found);
    realtime start;
    start = $realtime;
    found = 0;
    while ($realtime - start < limit) begin
      while (packet_header.size() > 0) begin
        header = packet_header.pop_front();
        bytes = packet_bytes.pop_front();
        if (header[17:14] == kind) begin
          found = 1;
          return;
        end
      end
      #(1us);
    end
  endtask

  function automatic bit same_bytes(input logic [7:0] got [$], input logic [7:0] expected [$]);
    if (got.size() != expected.size()) begin
      return 0;
    end
    foreach (got[index]) begin
      if (got[index] != expected[index]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // A forwarded packet: its CRC holds and its data are as expected
  function automatic bit packet_ok(input logic [7:0] bytes [$], input logic [7:0] expected [$]);
    return u_usb.crc_ok(bytes, 0) && same_bytes(u_usb.payload(bytes, 0), expected);
  endfunction

  // Keep the far port's state alive on the link
  bit          usb_beacon = 0;
  logic [18:0] usb_beacon_message = '0;

  always begin
    #(100us);
    if (usb_beacon) begin
      if (role == TRANSMIT) begin
        u_ret.usb_queue.push_back(usb_beacon_message);
      end else begin
        u_fiber.usb_send.push_back(usb_beacon_message);
      end
    end
  end

  // One host transaction: token, the chip's answer and its delay in bit times
  // The port takes the end of the host's EOP at its next sample, 0.7 to 0.8 bit times late, and then leaves one bit
  // time undriven and drives one J bit before the SYNC, so its answer starts about 3 bit times after the EOP.
  localparam real ANSWER_EARLIEST = 2.5;
  localparam real ANSWER_LATEST = 3.0;
  localparam int LATE_DATA_BITS = 16;
  localparam realtime DETACH_WATCH = 150us;

  // Shortest down time and attach debounce of the ports, and how long before either ends the return link starts
  localparam realtime DOWN_TIME = 2ms;
  localparam realtime ATTACH_TIME = 4ms;
  localparam realtime LINK_LEAD = 100us;

  // Pause between a host's polls of an IN endpoint
  localparam realtime POLL_GAP = 5us;

  real usb_worst_answer = 0;
  real usb_first_answer = 16.0;
  int  usb_answers = 0;

  task automatic host_expect_answer(input string what, output logic [7:0] bytes [$], output bit got);
    realtime sync_time;
    realtime eop;
    real delay;
    eop = u_usb.eop_end;
    u_usb.receive_packet(20 * u_usb.bit_time, bytes, got, sync_time);
    if (!got) begin
      error($sformatf("usb: no answer to %s within 16 bit times", what));
      return;
    end
    delay = (sync_time - eop) / u_usb.bit_time;
    usb_answers++;
    if (delay > usb_worst_answer) begin
      usb_worst_answer = delay;
    end
    if (delay < usb_first_answer) begin
      usb_first_answer = delay;
    end
    if (delay > 16.0) begin
      error($sformatf("usb: %s answered after %0.2f bit times", what, delay));
    end else if (delay < ANSWER_EARLIEST || delay > ANSWER_LATEST) begin
      error($sformatf("usb: %s answered after %0.2f bit times, not %0.1f to %0.1f", what, delay, ANSWER_EARLIEST,
                      ANSWER_LATEST));
    end
  endtask

  // Far downstream port for the transmit chip: answer every forwarded command and keep it for the checks
  bit          far_port = 0;
  logic [7:0]  far_report [$];
  int          far_reports = 0;
  logic [18:0] command_header [$];
  logic [7:0]  command_bytes [$][$];

  // Halted endpoints answer OUT commands with STALL, and one IN result can be kept back until the run releases it
  bit          far_halted [logic [10:0]];
  bit          far_hold_in = 0;
  logic [18:0] far_held [$];

  always @(u_fiber.parsed) begin
    logic [18:0] header;
    logic [18:0] messages [$];
    #(1ns);
    while (far_port && packet_header.size() > 0) begin
      header = packet_header.pop_front();
      command_header.push_back(header);
      command_bytes.push_back(packet_bytes.pop_front());
      messages.delete();
      if (header[17:14] == KIND_IN && far_reports == 0) begin
        usb_packet_messages({1'b0, 4'(KIND_DATA1), header[13:0]}, far_report, messages);
        far_reports++;
      end else if (header[17:14] == KIND_IN) begin
        messages.push_back({1'b0, 4'(KIND_NAK), header[13:0]});
      end else if (header[17:14] inside {KIND_OUT0, KIND_OUT1} && far_halted.exists(header[10:0])) begin
        messages.push_back({1'b0, 4'(KIND_STALL), header[13:0]});
      end else begin
        messages.push_back({1'b0, 4'(KIND_ACK), header[13:0]});
      end
      if (far_hold_in && header[17:14] == KIND_IN) begin
        far_held = messages;
        far_hold_in = 0;
        continue;
      end
      foreach (messages[index]) begin
        u_ret.usb_queue.push_back(messages[index]);
      end
    end
  end

  task automatic find_command(input int kind, input logic [10:0] target, input realtime limit,
                              output logic [18:0] header, output logic [7:0] bytes [$], output bit found);
    realtime start;
    start = $realtime;
    found = 0;
    while (!found && $realtime - start < limit) begin
      foreach (command_header[index]) begin
        if (command_header[index][17:14] == kind && command_header[index][10:0] == target) begin
          header = command_header[index];
          bytes = command_bytes[index];
          found = 1;
        end
      end
      #(1us);
    end
  endtask

  // Start the transmit chip with the far port answering, and wait until the upstream port releases SE0
  task automatic host_attach(output bit attached);
    realtime start;

    // Hold the line reference until the port attaches, since only the core and return domains take part
    note("transmit chip: upstream port facing the host model");
    u_vcxo.running = 0;
    line_ref_on = 0;
    gpio_sent.push_back(gpio_in);
    power_on();
    u_ret.sending = 1;
    drive_ret = 1;
    usb_transceiver = 1;
    long_packet(8'h01, far_report);
    far_port = 1;
    write_reg(CTRL, 32'h0);
    write_reg(OE, {27'd0, OE_FIBER | OE_USB});
    write_reg(CTRL, 32'h1);
    start = u_spi.last_edge;
    #(100ns);
    u_fiber.capture = 1;

    // The port holds SE0 until the far end reports a device and it has been down long enough. The far end's
    // return clock slows the simulation, so it starts only shortly before the shortest down time ends, and
    // Attached still arrives while the port must be down.
    while (!(usb_oe_n === 1'b1 && bus_dp === 1'b1) && $realtime - start < 4ms) begin
      if (!u_ret.clock_on && $realtime - start >= DOWN_TIME - LINK_LEAD) begin
        note("far end: return link starts and reports Attached");
        u_ret.clock_on = 1;
        usb_beacon_message = 19'h04001;
        usb_beacon = 1;
        u_ret.usb_queue.push_back(19'h04001);
      end
      if (!(bus_dp === 1'b0 && bus_dm === 1'b0) && $realtime - start > 1us) begin
        error("usb: the bus is not held in SE0 before the attach");
        break;
      end
      #(1us);
    end
    if (usb_oe_n !== 1'b1) begin
      error("usb: the upstream port never released SE0");
      attached = 0;
      return;
    end
    note($sformatf("the upstream port releases SE0 %0.2f ms after run", ($realtime - start) / 1ms));
    if ($realtime - start < DOWN_TIME) begin
      error($sformatf("usb: the upstream port was down for only %0.2f ms", ($realtime - start) / 1ms));
    end
    line_ref_on = 1;
    attached = 1;
  endtask

  task automatic run_usb_host();
    logic [7:0] bytes [$];
    logic [7:0] data [$];
    logic [18:0] header;
    bit got;
    bit found;
    int naks;
    realtime start;

    host_attach(got);
    if (!got) begin
      return;
    end

    note("IN to an interrupt endpoint: NAK until the device's 64 bytes have come back");
    u_usb.send_sof(11'd1);
    naks = 0;
    found = 0;
    for (int poll = 0; poll < 40 && !found; poll++) begin
      u_usb.send_token(u_usb.PID_IN, 7'd5, 4'd1);
      host_expect_answer("IN", bytes, got);
      if (got && bytes[0] == u_usb.PID_NAK) begin
        naks++;
      end else if (got && bytes[0] == u_usb.PID_DATA1) begin
        found = 1;
        if (!u_usb.data_ok(bytes) || !same_bytes(u_usb.payload(bytes, 1), far_report)) begin
          error($sformatf("usb: IN data %s, expected %s", u_usb.show(bytes), u_usb.show(far_report)));
        end
        #(2 * u_usb.bit_time);
        u_usb.send_handshake(u_usb.PID_ACK);
      end else if (got) begin
        error($sformatf("usb: IN answered with %s", u_usb.show(bytes)));
      end
      #(POLL_GAP);
    end
    if (!found || naks == 0) begin
      error($sformatf("usb: %0d NAKs, data %s", naks, found ? "delivered" : "never delivered"));
    end else begin
      note($sformatf("IN data delivered after %0d NAKs", naks));
    end

    note("the host's ACK frees the cache, so the next IN is NAKed");
    u_usb.send_token(u_usb.PID_IN, 7'd5, 4'd1);
    host_expect_answer("IN after the ACK", bytes, got);
    if (got && bytes[0] != u_usb.PID_NAK) begin
      error($sformatf("usb: IN after the ACK answered with %s", u_usb.show(bytes)));
    end
    #(POLL_GAP);

    note("SETUP is acknowledged at once and forwarded");
    data = '{8'h80, 8'h06, 8'h00, 8'h01, 8'h00, 8'h00, 8'h40, 8'h00};
    got = 0;
    for (int attempt = 0; attempt < 6 && !got; attempt++) begin
      u_usb.send_token(u_usb.PID_SETUP, 7'd0, 4'd0);
      u_usb.send_data(u_usb.PID_DATA0, data);
      u_usb.receive_packet(20 * u_usb.bit_time, bytes, got, start);
      if (got && bytes[0] != u_usb.PID_ACK) begin
        error($sformatf("usb: SETUP answered with %02h", bytes[0]));
      end
      if (!got) begin
        note("SETUP not answered while the port is busy, sending it again");
        #(20us);
      end
    end
    find_command(KIND_SETUP, 11'd0, 60us, header, bytes, found);
    if (!found || !packet_ok(bytes, data)) begin
      error($sformatf("usb: SETUP command %s, data %s", found ? "wrong" : "missing", u_usb.show(bytes)));
    end

    note("OUT with 64 bytes in DATA1 is acknowledged and forwarded with its toggle");
    long_packet(8'h5A, data);
    got = 0;
    for (int attempt = 0; attempt < 6 && !(got && bytes[0] == u_usb.PID_ACK); attempt++) begin
      u_usb.send_token(u_usb.PID_OUT, 7'd5, 4'd2);
      u_usb.send_data(u_usb.PID_DATA1, data);
      host_expect_answer("OUT", bytes, got);
      if (got && bytes[0] == u_usb.PID_NAK) begin
        #(20us);
      end else if (got && bytes[0] != u_usb.PID_ACK) begin
        error($sformatf("usb: OUT answered with %02h", bytes[0]));
      end
    end
    find_command(KIND_OUT1, {7'd5, 4'd2}, 60us, header, bytes, found);
    if (!found || !packet_ok(bytes, data)) begin
      error($sformatf("usb: OUT command %s, data %s", found ? "wrong" : "missing", u_usb.show(bytes)));
    end

    // USB lets a full-speed device give up on the next packet only after 16 bit times from the end of the EOP
    note($sformatf("OUT whose data packet starts %0d bit times after the token is still taken", LATE_DATA_BITS));
    data = '{8'h3C, 8'hC3, 8'h01, 8'h80, 8'hFE, 8'h7F, 8'h00, 8'hFF};
    got = 0;
    for (int attempt = 0; attempt < 6 && !(got && bytes[0] == u_usb.PID_ACK); attempt++) begin
      u_usb.send_token(u_usb.PID_OUT, 7'd5, 4'd4);
      #((LATE_DATA_BITS - 2) * u_usb.bit_time);
      u_usb.send_data(u_usb.PID_DATA0, data);
      host_expect_answer("late OUT", bytes, got);
      if (got && bytes[0] == u_usb.PID_NAK) begin
        #(20us);
      end else if (got && bytes[0] != u_usb.PID_ACK) begin
        error($sformatf("usb: late OUT answered with %02h", bytes[0]));
      end
    end
    find_command(KIND_OUT0, {7'd5, 4'd4}, 60us, header, bytes, found);
    if (!found || !packet_ok(bytes, data)) begin
      error($sformatf("usb: late OUT command %s, data %s", found ? "wrong" : "missing", u_usb.show(bytes)));
    end

    note("a packet cut short by the next header is discarded and counted");
    expect_reg(CNT_USB_DROP, 32'h0, "CNT_USB_DROP before the cut packet");
    u_ret.usb_queue.push_back(usb_header(KIND_DATA1, 2'd1, 1'b0, 7'd5, 4'd3));
    u_ret.usb_queue.push_back({1'b1, 1'b0, 1'b0, 8'h11, 8'h22});
    u_ret.usb_queue.push_back(usb_header(KIND_NAK, 2'd1, 1'b0, 7'd5, 4'd3));
    #(5us);
    expect_reg(CNT_USB_DROP, 32'h1, "CNT_USB_DROP after a cut packet");
    host_detach();
    note($sformatf("%0d answers after %0.2f to %0.2f bit times; %0d commands forwarded", usb_answers,
                   usb_first_answer, usb_worst_answer, command_header.size()));
    $display("FIGURE usb_answer_bits %0d", int'($ceil(usb_worst_answer)));
  endtask

  // The far end reports Detached: the port holds SE0 and stays down in a new session
  task automatic host_detach();
    logic [1:0] running_session;
    logic [1:0] down_session;
    realtime start;
    int downs;
    note("detach on the device side");
    if (far_state !== 3'd1) begin
      error($sformatf("usb: the port reports state %0d before the detach", far_state));
    end
    running_session = far_session;
    state_messages.delete();
    usb_beacon_message = 19'h04000;
    u_ret.usb_queue.push_back(19'h04000);
    start = $realtime;
    while (!(usb_oe_n === 1'b0 && bus_dp === 1'b0 && bus_dm === 1'b0) && $realtime - start < 20us) begin
      #(100ns);
    end
    if (usb_oe_n !== 1'b0) begin
      error("usb: the port does not hold SE0 within 20 us of the detach");
      return;
    end
    note($sformatf("the port holds SE0 %0.1f us after the detach", ($realtime - start) / 1us));

    start = $realtime;
    while ($realtime - start < DETACH_WATCH) begin
      if (!(usb_oe_n === 1'b0 && bus_dp === 1'b0 && bus_dm === 1'b0)) begin
        error("usb: the port leaves SE0 while the device is detached");
        break;
      end
      #(100ns);
    end

    // Running messages may still be on their way. The first Down message can carry the old session, because the port
    // opens the new one in the cycle in which it goes down, and the periodic message that follows carries the new one.
    downs = 0;
    down_session = running_session;
    foreach (state_messages[index]) begin
      if (state_messages[index][2:0] == 3'd0) begin
        downs++;
        if (downs == 2) begin
          down_session = state_messages[index][4:3];
        end else if (downs > 2 && state_messages[index][4:3] != down_session) begin
          error($sformatf("usb: Down reported in session %0d after session %0d", state_messages[index][4:3],
                          down_session));
        end
      end else if (downs > 0) begin
        error($sformatf("usb: state %0d reported while the port is down", state_messages[index][2:0]));
      end
    end
    if (downs < 2 || downs > 1 + int'($floor(DETACH_WATCH / 128us))) begin
      error($sformatf("usb: %0d Down messages within %0.0f us of the detach", downs, DETACH_WATCH / 1us));
    end else if (down_session == running_session) begin
      error($sformatf("usb: the port stays in session %0d after it went down", running_session));
    end else begin
      note($sformatf("%0d Down messages, the port ran in session %0d and is down in session %0d", downs,
                     running_session, down_session));
    end
  endtask

  // Halts and held OUTs of the upstream port, all on one device
  localparam logic [6:0] HALT_ADDRESS = 7'd4;
  localparam realtime RESULT_WAIT = 30us;
  localparam realtime IN_HOLD = 80us;

  function automatic string handshake_name(input logic [7:0] pid);
    if (pid == u_usb.PID_ACK) begin
      return "ACK";
    end else if (pid == u_usb.PID_NAK) begin
      return "NAK";
    end else if (pid == u_usb.PID_STALL) begin
      return "STALL";
    end
    return $sformatf("PID %02h", pid);
  endfunction

  function automatic int out_commands(input logic [3:0] endpoint);
    int count;
    count = 0;
    foreach (command_header[index]) begin
      if (command_header[index][17:14] inside {KIND_OUT0, KIND_OUT1} &&
          command_header[index][10:0] == {HALT_ADDRESS, endpoint}) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic host_out(input string what, input logic [3:0] endpoint, input logic [7:0] pid,
                          input logic [7:0] data [$], output logic [7:0] answer);
    logic [7:0] bytes [$];
    bit got;
    u_usb.send_token(u_usb.PID_OUT, HALT_ADDRESS, endpoint);
    u_usb.send_data(pid, data);
    host_expect_answer(what, bytes, got);
    answer = got ? bytes[0] : 8'h00;
  endtask

  task automatic expect_out(input string what, input logic [3:0] endpoint, input logic [7:0] pid,
                            input logic [7:0] data [$], input logic [7:0] expected);
    logic [7:0] answer;
    host_out(what, endpoint, pid, data, answer);
    if (answer != 8'h00 && answer != expected) begin
      error($sformatf("usb: %s answered %s, expected %s", what, handshake_name(answer), handshake_name(expected)));
    end
  endtask

  // Wait until the count of OUT commands to an endpoint reaches the expected one, then check that it stays there
  task automatic expect_out_commands(input string what, input logic [3:0] endpoint, input int expected,
                                     input realtime limit);
    realtime start;
    start = $realtime;
    while (out_commands(endpoint) < expected && $realtime - start < limit) begin
      #(1us);
    end
    #(RESULT_WAIT);
    if (out_commands(endpoint) != expected) begin
      error($sformatf("usb: %s: %0d OUT commands to endpoint %0d, expected %0d", what, out_commands(endpoint),
                      endpoint, expected));
    end
  endtask

  task automatic expect_command_data(input string what, input int kind, input logic [3:0] endpoint,
                                     input logic [7:0] data [$]);
    logic [18:0] header;
    logic [7:0] bytes [$];
    bit found;
    find_command(kind, {HALT_ADDRESS, endpoint}, 1us, header, bytes, found);
    if (!found || !packet_ok(bytes, data)) begin
      error($sformatf("usb: %s: command %s, data %s", what, found ? "wrong" : "missing", u_usb.show(bytes)));
    end
  endtask

  task automatic run_usb_halt();
    logic [7:0] data [$];
    logic [7:0] empty [$];
    logic [7:0] bytes [$];
    logic [7:0] answer;
    logic [18:0] header;
    realtime held_start;
    bit got;
    bit found;

    host_attach(got);
    if (!got) begin
      return;
    end

    // Halt endpoints 1 to 5, so that the fifth halt finds the four notes in use
    note("OUT to endpoints 1 to 5 is acknowledged and sent, and the device answers STALL");
    u_usb.send_sof(11'd1);
    data = '{8'hA1, 8'h5E};
    for (int endpoint = 1; endpoint <= 5; endpoint++) begin
      far_halted[{HALT_ADDRESS, 4'(endpoint)}] = 1;
      answer = 8'h00;
      for (int attempt = 0; attempt < 6 && answer != u_usb.PID_ACK; attempt++) begin
        host_out($sformatf("OUT to endpoint %0d", endpoint), 4'(endpoint), u_usb.PID_DATA0, data, answer);
        if (answer == u_usb.PID_NAK) begin
          #(20us);
        end else if (answer != u_usb.PID_ACK) begin
          error($sformatf("usb: OUT to endpoint %0d before its halt answered %s", endpoint,
                          handshake_name(answer)));
        end
      end
      expect_out_commands($sformatf("OUT to endpoint %0d", endpoint), 4'(endpoint), 1, 60us);
    end

    // Hold an OUT to the endpoint whose halt found no note
    note("OUT to endpoint 5, which has no note, is NAKed and sent, and its retry fetches the STALL");
    u_usb.send_sof(11'd2);
    expect_out("held OUT to endpoint 5", 4'd5, u_usb.PID_DATA0, data, u_usb.PID_NAK);
    expect_out_commands("held OUT to endpoint 5", 4'd5, 2, 60us);
    expect_out("retry of the held OUT to endpoint 5", 4'd5, u_usb.PID_DATA0, data, u_usb.PID_STALL);
    expect_out_commands("retry of the held OUT to endpoint 5", 4'd5, 2, 0us);

    note("OUT to the noted endpoint 1 is answered STALL without a command");
    expect_out("OUT to the noted endpoint 1", 4'd1, u_usb.PID_DATA0, data, u_usb.PID_STALL);
    expect_out_commands("OUT to the noted endpoint 1", 4'd1, 1, 0us);

    // Hold an OUT that goes into flight at once
    note("OUT to endpoint 6, which is not halted, is NAKed and sent, and its retry fetches the ACK");
    u_usb.send_sof(11'd3);
    data = '{8'h3C, 8'hC3, 8'h7E};
    expect_out("held OUT to endpoint 6", 4'd6, u_usb.PID_DATA1, data, u_usb.PID_NAK);
    expect_out_commands("held OUT to endpoint 6", 4'd6, 1, 60us);
    expect_command_data("held OUT to endpoint 6", KIND_OUT1, 4'd6, data);
    expect_out("retry of the held OUT to endpoint 6", 4'd6, u_usb.PID_DATA1, data, u_usb.PID_ACK);
    expect_out_commands("retry of the held OUT to endpoint 6", 4'd6, 1, 0us);

    // Keep an IN command in flight, so that the held OUT waits in the queue
    note($sformatf("IN to endpoint 1 is NAKed, and the far port keeps its result back for %0.0f us", IN_HOLD / 1us));
    u_usb.send_sof(11'd4);
    far_hold_in = 1;
    u_usb.send_token(u_usb.PID_IN, HALT_ADDRESS, 4'd1);
    host_expect_answer("IN to endpoint 1", bytes, got);
    if (got && bytes[0] != u_usb.PID_NAK) begin
      error($sformatf("usb: IN to endpoint 1 answered with %s", u_usb.show(bytes)));
    end
    find_command(KIND_IN, {HALT_ADDRESS, 4'd1}, 60us, header, bytes, found);
    if (!found || far_held.size() == 0) begin
      error("usb: no IN command to endpoint 1 after its NAK");
    end
    held_start = $realtime;

    note("zero-length OUT to endpoint 7 is NAKed, and its command waits for the IN result");
    expect_out("held OUT to endpoint 7", 4'd7, u_usb.PID_DATA0, empty, u_usb.PID_NAK);
    expect_out_commands("held OUT to endpoint 7 while the IN is in flight", 4'd7, 0, 0us);
    while ($realtime - held_start < IN_HOLD) begin
      #(1us);
    end
    foreach (far_held[index]) begin
      u_ret.usb_queue.push_back(far_held[index]);
    end
    far_held.delete();
    expect_out_commands("held OUT to endpoint 7 after the IN result", 4'd7, 1, 60us);
    expect_command_data("held OUT to endpoint 7", KIND_OUT0, 4'd7, empty);
    expect_out("retry of the held OUT to endpoint 7", 4'd7, u_usb.PID_DATA0, empty, u_usb.PID_ACK);
    expect_out_commands("retry of the held OUT to endpoint 7", 4'd7, 1, 0us);

    note("the IN data that the far port kept back reaches the host");
    u_usb.send_token(u_usb.PID_IN, HALT_ADDRESS, 4'd1);
    host_expect_answer("IN to endpoint 1 after its result", bytes, got);
    if (got && !(bytes[0] == u_usb.PID_DATA1 && u_usb.data_ok(bytes) &&
                 same_bytes(u_usb.payload(bytes, 1), far_report))) begin
      error($sformatf("usb: IN to endpoint 1 after its result answered with %s", u_usb.show(bytes)));
    end else if (got) begin
      #(2 * u_usb.bit_time);
      u_usb.send_handshake(u_usb.PID_ACK);
    end
    note($sformatf("%0d answers after %0.2f to %0.2f bit times; %0d commands forwarded", usb_answers,
                   usb_first_answer, usb_worst_answer, command_header.size()));
  endtask

  task automatic run_usb_device();
    logic [7:0] bytes [$];
    logic [7:0] data [$];
    logic [18:0] header;
    logic [18:0] messages [$];
    bit found;
    realtime start;
    int outs;

    // Start the line only once the port has attached, since the debounce needs only the core clock. The line
    // reference, which clocks the return link, starts shortly before the shortest debounce ends.
    note("receive chip: downstream port facing the device model");
    u_vcxo.running = 0;
    line_ref_on = 0;
    power_on();
    usb_transceiver = 1;
    usb_device_pullup = 1;
    u_usb.device_on = 1;
    u_usb.nak_in = 1;
    long_packet(8'h12, u_usb.in_data);
    role = RECEIVE;
    write_reg(CTRL, {29'd0, RECEIVE, RECEIVE, 1'b0});
    set_gpio_dir(3'b000);
    write_reg(OE, {27'd0, OE_RET | OE_USB});
    write_reg(CTRL, {29'd0, RECEIVE, RECEIVE, 1'b1});
    start = u_spi.last_edge;
    u_ret.capture = 1;
    #(start + ATTACH_TIME - LINK_LEAD - $realtime);
    note("line reference starts the return link");
    line_ref_on = 1;
    while (far_state !== 3'd1 && $realtime - start < 6ms) begin
      #(1us);
    end
    if (far_state !== 3'd1) begin
      error($sformatf("usb: the downstream port never reported Attached (state %0d)", far_state));
      return;
    end
    note($sformatf("the downstream port reports Attached %0.2f ms after run", ($realtime - start) / 1ms));
    if ($realtime - start < ATTACH_TIME) begin
      error($sformatf("usb: Attached reported %0.2f ms after run, within the debounce", ($realtime - start) / 1ms));
    end

    u_fiber.live = 1;
    usb_beacon_message = 19'h04009;
    usb_beacon = 1;
    u_fiber.usb_send.push_back(19'h04009);
    start_receive_traffic();
    start_stream();
    wait_locked(80us, "usb");
    u_fiber.usb_send.push_back(19'h04009);
    #(20us);
    packet_header.delete();
    packet_bytes.delete();

    note("IN command: the device NAKs once, then returns DATA1 with 64 bytes");
    u_fiber.usb_send.push_back(usb_header(KIND_IN, 2'd1, 1'b0, 7'd5, 4'd1));
    wait_packet(KIND_NAK, 60us, header, bytes, found);
    if (!found || header != usb_header(KIND_NAK, 2'd1, 1'b0, 7'd5, 4'd1)) begin
      error($sformatf("usb: NAK result %s (%05h)", found ? "wrong" : "missing", header));
    end
    u_fiber.usb_send.push_back(usb_header(KIND_IN, 2'd1, 1'b1, 7'd5, 4'd1));
    wait_packet(KIND_DATA1, 150us, header, bytes, found);
    if (!found || header != usb_header(KIND_DATA1, 2'd1, 1'b1, 7'd5, 4'd1) || !packet_ok(bytes, u_usb.in_data)) begin
      error($sformatf("usb: DATA1 result %05h with %s", header, u_usb.show(bytes)));
    end
    if (u_usb.acks_seen != 1) begin
      error($sformatf("usb: the device saw %0d ACKs for its data", u_usb.acks_seen));
    end

    note("SETUP command reaches the device and returns ACK");
    data = '{8'h00, 8'h05, 8'h05, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    messages.delete();
    usb_packet_messages(usb_header(KIND_SETUP, 2'd1, 1'b0, 7'd0, 4'd0), data, messages);
    foreach (messages[index]) begin
      u_fiber.usb_send.push_back(messages[index]);
    end
    wait_packet(KIND_ACK, 60us, header, bytes, found);
    if (!found || header != usb_header(KIND_ACK, 2'd1, 1'b0, 7'd0, 4'd0) || !same_bytes(u_usb.last_setup, data)) begin
      error($sformatf("usb: SETUP gave %05h, device saw %s", header, u_usb.show(u_usb.last_setup)));
    end

    note("OUT command with 64 bytes in DATA1 reaches the device and returns ACK");
    long_packet(8'hC0, data);
    messages.delete();
    usb_packet_messages(usb_header(KIND_OUT1, 2'd1, 1'b1, 7'd5, 4'd2), data, messages);
    foreach (messages[index]) begin
      u_fiber.usb_send.push_back(messages[index]);
    end
    wait_packet(KIND_ACK, 150us, header, bytes, found);
    if (!found || header != usb_header(KIND_ACK, 2'd1, 1'b1, 7'd5, 4'd2) || !same_bytes(u_usb.last_out, data)) begin
      error($sformatf("usb: OUT gave %05h, device saw %s", header, u_usb.show(u_usb.last_out)));
    end

    note("an ACK with eight trailing bytes is no answer, so the OUT is sent again");
    outs = u_usb.outs;
    u_usb.junk_handshakes = 1;
    data = '{8'h0F, 8'hF0, 8'h55};
    messages.delete();
    usb_packet_messages(usb_header(KIND_OUT0, 2'd1, 1'b0, 7'd5, 4'd2), data, messages);
    foreach (messages[index]) begin
      u_fiber.usb_send.push_back(messages[index]);
    end
    wait_packet(KIND_ACK, 100us, header, bytes, found);
    if (!found || header != usb_header(KIND_ACK, 2'd1, 1'b0, 7'd5, 4'd2) || u_usb.outs != outs + 2) begin
      error($sformatf("usb: OUT after a long ACK gave %05h, device saw it %0d times", header, u_usb.outs - outs));
    end

    note("three answers with trailing bytes give a no-answer result and a dropped packet");
    expect_reg(CNT_USB_DROP, 32'h0, "CNT_USB_DROP before the unanswered OUT");
    outs = u_usb.outs;
    u_usb.junk_handshakes = 3;
    messages.delete();
    usb_packet_messages(usb_header(KIND_OUT1, 2'd1, 1'b1, 7'd5, 4'd2), data, messages);
    foreach (messages[index]) begin
      u_fiber.usb_send.push_back(messages[index]);
    end
    wait_packet(KIND_SILENT, 150us, header, bytes, found);
    if (!found || header != usb_header(KIND_SILENT, 2'd1, 1'b1, 7'd5, 4'd2) || u_usb.outs != outs + 3) begin
      error($sformatf("usb: unanswered OUT gave %05h, device saw it %0d times", header, u_usb.outs - outs));
    end
    expect_reg(CNT_USB_DROP, 32'h1, "CNT_USB_DROP after the unanswered OUT");

    // Suspended in session 1, as the upstream port reports it
    note("a device unplugged from the suspended bus is reported detached, and the port never drives");
    usb_beacon_message = 19'h0400B;
    u_fiber.usb_send.push_back(19'h0400B);
    #(30us);
    u_usb.device_on = 0;
    usb_device_pullup = 0;
    start = $realtime;
    while ($realtime - start < 40us) begin
      if (usb_oe_n !== 1'b1) begin
        error("usb: the port drives the bus after the device left the suspended bus");
        break;
      end
      #(20ns);
    end
    if (far_state !== 3'd0) begin
      error($sformatf("usb: the downstream port reports state %0d after the detach", far_state));
    end
    note($sformatf("device saw %0d SOF, %0d IN, %0d SETUP, %0d OUT", u_usb.sofs, u_usb.ins, u_usb.setups,
                   u_usb.outs));
    if (u_usb.sofs >= 2) begin
      if (u_usb.sof_times[$] - u_usb.sof_times[$-1] < 995us || u_usb.sof_times[$] - u_usb.sof_times[$-1] > 1005us) begin
        error($sformatf("usb: SOF period %0.1f us", (u_usb.sof_times[$] - u_usb.sof_times[$-1]) / 1us));
      end
    end
  endtask

  // Resume on the device's bus
  //
  // The downstream port drives K for at least RESUME_MS and for as long as the far end reports Resuming. The host
  // here resumes for RESUME_MS + 3 ms, so the K must outlast the port's own minimum and end only after the state
  // changes. This takes about 28 ms of simulated time, too long for the chip bench's twelve runs.
  localparam realtime HOST_RESUME_TIME = 23ms;
  localparam realtime RESUME_END_LIMIT = 300us;

  task automatic run_usb_resume();
    realtime start;
    realtime k_start;
    realtime k_end;
    realtime se0_start;
    realtime se0_end;

    note("receive chip: downstream port resumes a suspended device");
    u_vcxo.running = 0;
    line_ref_on = 0;
    power_on();
    usb_transceiver = 1;
    usb_device_pullup = 1;
    role = RECEIVE;
    write_reg(CTRL, {29'd0, RECEIVE, RECEIVE, 1'b0});
    set_gpio_dir(3'b000);
    write_reg(OE, {27'd0, OE_RET | OE_USB});
    write_reg(CTRL, {29'd0, RECEIVE, RECEIVE, 1'b1});
    start = u_spi.last_edge;
    u_ret.capture = 1;
    #(start + ATTACH_TIME - LINK_LEAD - $realtime);
    line_ref_on = 1;
    while (far_state !== 3'd1 && $realtime - start < 6ms) begin
      #(1us);
    end
    if (far_state !== 3'd1) begin
      error($sformatf("usb: the downstream port never reported Attached (state %0d)", far_state));
      return;
    end

    // Suspended in session 1, as the upstream port reports it
    u_fiber.live = 1;
    usb_beacon_message = 19'h0400B;
    usb_beacon = 1;
    start_receive_traffic();
    start_stream();
    wait_locked(80us, "usb");
    u_fiber.usb_send.push_back(19'h0400B);
    #(200us);
    if (usb_oe_n !== 1'b1) begin
      error("usb: the port drives the suspended bus");
    end

    // Host resume
    note($sformatf("the far end reports Resuming for %0.1f ms", HOST_RESUME_TIME / 1ms));
    usb_beacon_message = 19'h0400C;
    u_fiber.usb_send.push_back(19'h0400C);
    start = $realtime;
    while (!(usb_oe_n === 1'b0 && bus_dp === 1'b0 && bus_dm === 1'b1) && $realtime - start < 100us) begin
      #(20ns);
    end
    if (!(usb_oe_n === 1'b0 && bus_dp === 1'b0 && bus_dm === 1'b1)) begin
      error("usb: no K on the device's bus within 100 us of Resuming");
      return;
    end
    k_start = $realtime;
    note($sformatf("K on the device's bus %0.1f us after Resuming was sent", (k_start - start) / 1us));
    while ($realtime - k_start < HOST_RESUME_TIME) begin
      if (!(usb_oe_n === 1'b0 && bus_dp === 1'b0 && bus_dm === 1'b1)) begin
        error($sformatf("usb: K ended after %0.3f ms while the far end still reports Resuming",
                        ($realtime - k_start) / 1ms));
        return;
      end
      #(1us);
    end

    // Host back to work: K ends with a low-speed EOP and one J bit
    usb_beacon_message = 19'h04009;
    u_fiber.usb_send.push_back(19'h04009);
    start = $realtime;
    while (usb_oe_n === 1'b0 && bus_dp === 1'b0 && bus_dm === 1'b1 && $realtime - start < RESUME_END_LIMIT) begin
      #(5ns);
    end
    k_end = $realtime;
    if (!(usb_oe_n === 1'b0 && bus_dp === 1'b0 && bus_dm === 1'b0)) begin
      error($sformatf("usb: K not ended by SE0 within %0.0f us of the Run state (oe_n %b, bus %b%b)",
                      RESUME_END_LIMIT / 1us, usb_oe_n, bus_dp, bus_dm));
      return;
    end
    note($sformatf("K lasted %0.3f ms and ended %0.1f us after the Run state was sent", (k_end - k_start) / 1ms,
                   (k_end - start) / 1us));
    se0_start = $realtime;
    while (usb_oe_n === 1'b0 && bus_dp === 1'b0 && bus_dm === 1'b0 && $realtime - se0_start < 5us) begin
      #(5ns);
    end
    se0_end = $realtime;
    if (se0_end - se0_start < 1.25us || se0_end - se0_start > 1.45us) begin
      error($sformatf("usb: SE0 after the resume lasted %0.3f us, not 1.33 us", (se0_end - se0_start) / 1us));
    end
    if (!(bus_dp === 1'b1 && bus_dm === 1'b0)) begin
      error($sformatf("usb: bus %b%b after the resume's SE0, not J", bus_dp, bus_dm));
    end
    #(20us);
    if (usb_oe_n !== 1'b1) begin
      error("usb: the port still drives the bus 20 us after its resume");
    end
  endtask

  // Loss of lock counter
  //
  // These checks end their runs on superframes that the far end builds itself, leaving out markers or spoiling
  // codewords on request. Every loss of lock takes a new search, about 60 us of traffic.

  task automatic stop_case_checks();
    u_video_sink.sample_pins = 0;
    u_i2s_sink.enable = 0;
    gpio_watch = 0;
  endtask

  // Far end's own superframes
  task automatic start_live_traffic();
    stop_case_checks();
    u_fiber.live_entries = '{64, 0, 0, 0, 440, 0, 0, 0};
    u_fiber.live_gpio_step = 1;
    u_fiber.live = 1;
    start_receive_traffic();
    u_fiber.playing = 1;
  endtask

  task automatic expect_lock_losses(input int count, input string what);
    expect_reg(CNT_LOCK_LOSS, count, $sformatf("CNT_LOCK_LOSS %s", what));
  endtask

  task automatic wait_lock_lost(input string what);
    bit reached;
    wait_status(2'b01, 2'b00, 60us, reached);
    if (!reached) begin
      error($sformatf("%s: lock not lost", what));
    end
  endtask

  task automatic expect_lock_lost(input bit value, input string what);
    logic [31:0] status;
    read_reg(STATUS, status);
    if (status[2] !== value) begin
      error($sformatf("STATUS.lock_lost %s: STATUS reads %08h, expected bit 2 at %0d", what, status, value));
    end
  endtask

  task automatic clear_lock_lost(input string what);
    write_reg(STATUS, LOCK_LOST);
    expect_lock_lost(0, what);
  endtask

  // Four missed markers
  task automatic miss_markers(output realtime fourth_sampled);
    @(u_fiber.live_superframe);
    u_fiber.live_missed_markers = 4;
    fourth_sampled = $realtime + 4 * 680 * u_fiber.period + u_fiber.period - u_fiber.launch;
  endtask

  // Slow receive core
  task automatic slow_core(input realtime length);
    realtime nominal;
    nominal = core_period;
    core_period = 12ns;
    #(length);
    core_period = nominal;
  endtask

  // One loss, then the relock
  task automatic lose_lock(input string cause, input realtime slow_length);
    realtime fourth_sampled;
    case (cause)
      "markers": miss_markers(fourth_sampled);
      "codewords": begin
        @(u_fiber.live_superframe);
        u_fiber.live_failed_codewords = 4;
      end
      "overrun": slow_core(slow_length);
      default: error($sformatf("no loss of lock by %s", cause));
    endcase
    wait_lock_lost(cause);
    wait_locked(100us, cause);
  endtask

  // Frames timed at the pins
  task automatic wait_frame_start(input realtime edge_time, input int sclk_edge);
    realtime start;
    start = edge_time - sclk_edge * 2 * u_spi.half_period;
    if (start < $realtime || u_spi.busy) begin
      error($sformatf("no frame can put SCLK edge %0d at %0.3f ns", sclk_edge, edge_time / 1ns));
    end else begin
      #(start - $realtime);
    end
  endtask

  task automatic check_frame_edge(input realtime edge_time, input int sclk_edge);
    realtime seen;
    seen = u_spi.last_edge - (40 - sclk_edge) * 2 * u_spi.half_period;
    if (seen - edge_time > 0.01ns || edge_time - seen > 0.01ns) begin
      error($sformatf("SCLK edge %0d at %0.3f ns, aimed at %0.3f ns", sclk_edge, seen / 1ns, edge_time / 1ns));
    end
  endtask

  // Stretch one low phase, so that a rising core edge falls at a given time modulo the period
  task automatic align_core_clock(input realtime edge_time);
    realtime period;
    realtime shift;
    period = core_period;
    @(posedge core_clk);
    shift = edge_time - $realtime;
    shift = shift - period * $floor(shift / period);
    core_period = period + 2 * shift;
    @(negedge core_clk);
    core_period = period;
  endtask

  // Leave out four markers, and give the time at which an SCLK edge follows a core edge a number of core cycles after
  // the chip samples the fourth. The core clock keeps one phase to the line in every such loss, so that the count
  // crosses into the core in the same cycles each time. At this phase the core's acknowledge of the crossing rises
  // just after a wide clock edge, so that a core reset in the next cycle can clear it before the wide side sees it
  task automatic timed_loss(input int cycles, output realtime edge_time);
    realtime fourth_sampled;
    miss_markers(fourth_sampled);
    align_core_clock(fourth_sampled + 1.45ns);
    edge_time = fourth_sampled + 1.45ns + cycles * core_period + 1ns;
  endtask

  task automatic timed_read(input int cycles, input int sclk_edge, output logic [31:0] first,
                            output logic [31:0] second);
    realtime edge_time;
    logic [31:0] status;
    timed_loss(cycles, edge_time);
    wait_frame_start(edge_time, sclk_edge);
    read_reg(CNT_LOCK_LOSS, first);
    check_frame_edge(edge_time, sclk_edge);
    read_reg(CNT_LOCK_LOSS, second);
    read_reg(STATUS, status);
    note($sformatf("CNT_LOCK_LOSS: SCLK edge %0d at core cycle %0d after the fourth missed marker, reads %0d and %0d",
                   sclk_edge, cycles, first, second));
    if (first + second != 1 || status[0]) begin
      error($sformatf("one loss of lock, CNT_LOCK_LOSS reads %0d and %0d, STATUS %08h", first, second, status));
    end
    wait_locked(100us, "after a timed read");
  endtask

  task automatic timed_reset(input int cycles, input logic [3:0] bits, output logic [31:0] value);
    realtime edge_time;
    timed_loss(cycles, edge_time);
    wait_frame_start(edge_time, 40);
    write_reg(RESET, {28'd0, bits});
    check_frame_edge(edge_time, 40);
    #(2us);
    write_reg(RESET, 32'h0);
    read_reg(CNT_LOCK_LOSS, value);
    wait_locked(100us, "after a timed reset");
  endtask

  localparam logic [31:0] STATUS_PATTERNS [3] = '{32'h00000000, 32'hFFFFFFFA, 32'hFFFFFFFF};

  // Each cause once, then three times
  task automatic run_lock_loss_causes();
    string causes [3] = '{"markers", "codewords", "overrun"};

    // The case loses lock at the fourth missed marker and at the fourth failed codeword, and once more as it ends
    note("CNT_LOCK_LOSS: the lock case to the end of its stream");
    stop_case_checks();
    wait_lock_lost("end of the stream");
    expect_lock_losses(3, "after the lock case");

    // The flag has held through the case's reads of STATUS and the read of the counter
    note("STATUS.lock_lost: set by the case's losses, then writes of 0 and of 1 to bit 2");
    expect_lock_lost(1, "after the lock case and a read of CNT_LOCK_LOSS");
    write_reg(STATUS, 32'h0);
    expect_lock_lost(1, "after a write of 0");
    write_reg(STATUS, ~LOCK_LOST);
    expect_lock_lost(1, "after a write of 0 to bit 2 alone");
    clear_lock_lost("after a write of 1");

    // Onto the far end's superframes
    start_live_traffic();
    wait_locked(100us, "far end's superframes");
    expect_lock_losses(0, "after the lock on the far end's superframes");

    // Neither clear locked nor set searching by a write
    note("STATUS: bits 1:0 ignore writes while locked");
    foreach (STATUS_PATTERNS[index]) begin
      write_reg(STATUS, STATUS_PATTERNS[index]);
      expect_reg(STATUS, 32'h1, $sformatf("STATUS bits 1:0 after a write of %08h while locked",
                                          STATUS_PATTERNS[index]));
    end

    // The first slow core lasts 60 us, and every search under it ends in an overrun in HOLD, which is no loss of lock
    foreach (causes[index]) begin
      for (int losses = 1; losses <= 3; losses += 2) begin
        note($sformatf("CNT_LOCK_LOSS: losses of lock by %s, %0d before a read", causes[index], losses));
        repeat (losses) begin
          lose_lock(causes[index], losses == 1 ? 60us : 10us);
        end
        expect_lock_losses(losses, $sformatf("after losses of lock by %s", causes[index]));
        expect_lock_lost(1, $sformatf("after losses of lock by %s and a read of CNT_LOCK_LOSS", causes[index]));
        expect_lock_losses(0, $sformatf("read again after losses of lock by %s", causes[index]));
        clear_lock_lost($sformatf("cleared after losses of lock by %s", causes[index]));
      end
    end
  endtask

  // Losses meeting reads and resets
  task automatic run_lock_loss_reads();
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] unused;
    realtime edge_time;
    int low;
    int high;
    int middle;
    string reset_names [3] = '{"RESET.core_dp", "RESET.core_dp", "RESET.wide"};
    logic [3:0] reset_bits [3] = '{4'b1000, 4'b1000, 4'b0010};
    int reset_cycles [3] = '{-2, 0, -2};

    // Return far end quiet
    note("CNT_LOCK_LOSS: receive link on the far end's superframes");
    u_ret.sending = 0;
    u_ret.clock_on = 0;
    drive_ret = 0;

    // Receive link
    start_live_traffic();
    start_chip(RECEIVE, OE_PIX | OE_RET | OE_I2S, 3'b111);
    wait_locked(100us, "lock loss reads");
    expect_lock_losses(0, "after the first lock");

    // The specification puts the count 8 to 12 core cycles after the loss. Search a wider span for the capture cycle
    // that meets it: a count before that cycle is read at once, a count in it or after it by the next read
    note("CNT_LOCK_LOSS: reads whose capture cycle meets the loss");
    low = -1;
    high = 24;
    while (high - low > 1) begin
      middle = (low + high) / 2;
      timed_read(middle, 8, first, second);
      if (first == 0) begin
        low = middle;
      end else begin
        high = middle;
      end
    end
    if (low < 0 || high > 23) begin
      error($sformatf("CNT_LOCK_LOSS: no capture cycle met the loss within %0d core cycles", high));
    end
    note($sformatf("CNT_LOCK_LOSS: the count arrives in the capture cycle of SCLK edge 8 at core cycle %0d", low));

    // Subtraction cycle
    note("CNT_LOCK_LOSS: a read whose subtraction cycle meets the loss, then a cut read and a write");
    timed_loss(low, edge_time);
    wait_frame_start(edge_time, 40);
    read_reg(CNT_LOCK_LOSS, first);
    check_frame_edge(edge_time, 40);
    u_spi.transfer(1'b1, CNT_LOCK_LOSS, 32'h0, unused, 30);
    write_reg(CNT_LOCK_LOSS, 32'h0);
    read_reg(CNT_LOCK_LOSS, second);
    if (first != 0 || second != 1) begin
      error($sformatf("one loss in the subtraction cycle, CNT_LOCK_LOSS reads %0d, then %0d", first, second));
    end
    wait_locked(100us, "after the subtraction");

    // A read of STATUS in the cycle of the count returns the flag as it was, and the next read returns it set
    note("STATUS.lock_lost: a read of STATUS whose capture cycle meets the count");
    clear_lock_lost("before a timed read of STATUS");
    timed_loss(low, edge_time);
    wait_frame_start(edge_time, 8);
    read_reg(STATUS, first);
    check_frame_edge(edge_time, 8);
    read_reg(STATUS, second);
    if (first[2] !== 1'b0 || second[2] !== 1'b1) begin
      error($sformatf("STATUS.lock_lost: reads in and after the count's cycle give bit 2 at %b and %b, expected 0, 1",
                      first[2], second[2]));
    end
    expect_lock_losses(1, "after a timed read of STATUS");
    wait_locked(100us, "after a timed read of STATUS");

    // A clearing write in the cycle of the count leaves the flag set, and one a cycle later clears it
    for (int offset = 0; offset < 2; offset++) begin
      note($sformatf("STATUS.lock_lost: a clearing write %0d core cycles after the count's", offset));
      clear_lock_lost("before a timed clearing write");
      timed_loss(low + offset, edge_time);
      wait_frame_start(edge_time, 40);
      write_reg(STATUS, LOCK_LOST);
      check_frame_edge(edge_time, 40);
      expect_lock_lost(offset == 0, offset == 0 ? "after a clearing write in the cycle of the count" :
                                                  "after a clearing write in the cycle after the count");
      expect_lock_losses(1, "after a timed clearing write");
      wait_locked(100us, "after a timed clearing write");
    end

    // A core datapath reset two cycles before the count arrives and in the cycle in which it arrives counts it once.
    // A wide reset may drop it
    // The flag follows the count, also where the wide reset drops the loss
    foreach (reset_cycles[index]) begin
      note($sformatf("CNT_LOCK_LOSS: %s while the loss crosses into the core", reset_names[index]));
      clear_lock_lost($sformatf("before %s", reset_names[index]));
      timed_reset(low + reset_cycles[index], reset_bits[index], first);
      if (first > 1 || (first == 0 && reset_bits[index][3])) begin
        error($sformatf("CNT_LOCK_LOSS reads %0d for a loss met by %s", first, reset_names[index]));
      end
      expect_lock_lost(first != 0, $sformatf("after a loss met by %s, counted %0d times", reset_names[index],
                                             first));
    end
    expect_lock_losses(0, "at the end");
  endtask

  // Resets while locked
  task automatic reset_while_locked(input string name, input logic [6:0] address, input logic [3:0] held,
                                    input logic [3:0] released, input realtime delay, input bit lock_lost);
    expect_lock_losses(0, $sformatf("before %s", name));
    @(u_fiber.live_superframe);
    #(delay);
    note($sformatf("CNT_LOCK_LOSS: %s while locked, lock_lost at %0d", name, lock_lost));
    write_reg(address, {28'd0, held});
    #(2us);
    write_reg(address, {28'd0, released});
    expect_lock_losses(0, $sformatf("right after %s", name));
    expect_lock_lost(lock_lost, $sformatf("right after %s", name));
    wait_locked(100us, name);
  endtask

  task automatic run_lock_loss_resets();
    string      names [5] = '{"RESET.wide", "RESET.core_dp", "RESET.core_dp", "RESET.core_dp", "CTRL.run at 0"};
    logic [6:0] addresses [5] = '{RESET, RESET, RESET, RESET, CTRL};
    logic [3:0] held [5] = '{4'b0010, 4'b1000, 4'b1000, 4'b1000, {1'b0, RECEIVE, RECEIVE, 1'b0}};
    logic [3:0] released [5] = '{4'b0000, 4'b0000, 4'b0000, 4'b0000, {1'b0, RECEIVE, RECEIVE, 1'b1}};
    realtime    delays [5] = '{1.1us, 0.3us, 1.5us, 2.8us, 4.1us};
    int         again [3] = '{0, 1, 4};

    // rst_n in mid-traffic
    note("CNT_LOCK_LOSS: rst_n while locked, and a read in the core cycle in which rst_n rises");
    gpio_dir = 3'b000;
    rst_n = 1'b0;
    start_live_traffic();
    #(300ns);
    @(posedge core_clk);
    rst_n = 1'b1;
    expect_lock_losses(0, "right after rst_n");
    start_chip(RECEIVE, OE_PIX | OE_RET | OE_I2S, 3'b111);
    wait_locked(100us, "after rst_n");

    // Each reset in turn
    foreach (names[index]) begin
      reset_while_locked(names[index], addresses[index], held[index], released[index], delays[index], 0);
    end
    expect_lock_losses(0, "after the resets");

    // The same kinds of reset with the flag set
    note("STATUS.lock_lost: one loss of lock, then resets with the flag set");
    lose_lock("markers", 0);
    expect_lock_losses(1, "after the loss before the resets");
    foreach (again[step]) begin
      reset_while_locked(names[again[step]], addresses[again[step]], held[again[step]], released[again[step]],
                         delays[again[step]], 1);
    end

    // rst_n with the flag set
    note("STATUS.lock_lost: rst_n with the flag set");
    gpio_dir = 3'b000;
    rst_n = 1'b0;
    #(300ns);
    @(posedge core_clk);
    rst_n = 1'b1;
    expect_lock_lost(0, "right after rst_n");
    start_chip(RECEIVE, OE_PIX | OE_RET | OE_I2S, 3'b111);
    wait_locked(100us, "after rst_n with the flag set");
  endtask

  // Codewords shifted by idle words

  // Idle words sent ahead of a superframe, one count a try
  localparam int SHIFT_WORDS [5] = '{1, 3, 4, 6, 8};

  // Active pixels at the pins, each looked up among the case's pixels
  bit pixel_sent_only = 0;
  bit case_pixels [logic [23:0]];
  int unsent_pixels = 0;

  always @(negedge pix_clk) begin
    if (pixel_sent_only && pix_de === 1'b1 && ($isunknown(pix_data) || !case_pixels.exists(pix_data))) begin
      unsent_pixels++;
      if (unsent_pixels <= 6) begin
        error($sformatf("pix_data shows %06h, a pixel that the far end never sent", pix_data));
      end
    end
  end

  task automatic take_case_pixels();
    case_pixels.delete();
    for (int index = 0; index < u_video_sink.expected_count; index++) begin
      if (u_video_sink.expected[index][26]) begin
        case_pixels[u_video_sink.expected[index][23:0]] = 1;
      end
    end
    note($sformatf("%0d pixel values in the case", case_pixels.num()));
  endtask

  // The resets case sends no USB message, so the downstream port has no command to answer
  task automatic expect_no_usb_results(input string what);
    if (packet_header.size() != 0) begin
      error($sformatf("%s: the return link carries %0d USB results, first %05h, and the far end sent no command", what,
                      packet_header.size(), packet_header[0]));
      packet_header.delete();
      packet_bytes.delete();
    end
  endtask

  task automatic shift_codewords(input int words);
    int superframe;
    int resyncs;
    int pixels;
    string what;
    what = $sformatf("%0d idle words", words);
    resyncs = u_video_sink.resyncs + (u_video_sink.state == 1);
    pixels = unsent_pixels;
    superframe = u_fiber.position / 680 + 1;
    u_fiber.gap_position = 680 * superframe;
    u_fiber.gap_words = words;
    note($sformatf("%s ahead of superframe %0d", what, superframe));

    // Four markers are missed at the old position, so lock may be lost and taken again
    while (u_fiber.position < 680 * (superframe + 5)) begin
      #(1us);
    end
    wait_locked(100us, what);
    wait_video(resyncs, 500, 100us, what);
    expect_no_usb_results(what);
    if (unsent_pixels != pixels) begin
      error($sformatf("%s: %0d pixels that the far end never sent reached pix_data", what, unsent_pixels - pixels));
    end
  endtask

  task automatic run_shifted_codewords();
    start_resets_receive();
    take_case_pixels();
    pixel_sent_only = 1;
    u_i2s_sink.sent_only = 1;
    gpio_sent_bound = 1;
    expect_no_usb_results("before the idle words");
    foreach (SHIFT_WORDS[index]) begin
      shift_codewords(SHIFT_WORDS[index]);
    end
    if (u_fiber.position >= u_fiber.word_count) begin
      error("shifted codewords: the stream ran out");
    end
    note($sformatf("video: %0d entries, %0d gaps; audio: %0d samples, %0d gaps, %0d never sent; %0d GPIO changes",
                   u_video_sink.checked, u_video_sink.resyncs, u_i2s_sink.checked, u_i2s_sink.resyncs,
                   u_i2s_sink.unsent, gpio_changes));
  endtask

  // fiber_clk stopped in a block

  // Stop lengths, one a try in turn
  localparam realtime FIBER_STOP_LENGTHS [6] = '{8us, 10us, 12us, 14us, 16us, 18us};

  // Poll STATUS this long after fiber_clk returns, which covers a loss at the return and the search after it
  localparam realtime FIBER_STOP_WATCH = 20us;

  // Stop fiber_clk after the rising edge that takes the given word of a block, with the far end's data held. The far
  // end launches each word 2.5 ns after a rising edge, so an edge takes the word before live_index.
  task automatic stop_fiber_after(input int word, input bit high, input realtime length);
    u_fiber.stop_high = high;
    do begin
      @(posedge fiber_clk);
    end while ((u_fiber.live_index + 339) % 340 != word);
    #(3ns);
    u_fiber.clock_on = 0;
    #(length);
    u_fiber.clock_on = 1;
    u_fiber.stop_high = 0;
  endtask

  task automatic fiber_stop_try(input int word, input bit high, input realtime length, output bit kept);
    logic [31:0] status;
    logic [31:0] losses;
    logic [31:0] failures;
    realtime start;
    string level;
    string what;
    level = "low";
    if (high) begin
      level = "high";
    end
    what = $sformatf("fiber_clk stopped %s after word %0d for %0.0f us", level, word, length / 1us);
    read_reg(CNT_UNCORRECTABLE, failures);
    read_reg(CNT_LOCK_LOSS, losses);
    read_reg(STATUS, status);
    if (status[2:0] != 3'b001 || losses != 0) begin
      error($sformatf("%s: STATUS %08h and CNT_LOCK_LOSS %0d before the stop", what, status, losses));
    end
    note(what);
    stop_fiber_after(word, high, length);

    // Every read after the return must show the lock kept
    kept = 1;
    start = $realtime;
    while ($realtime - start < FIBER_STOP_WATCH) begin
      read_reg(STATUS, status);
      if (kept && (status[0] !== 1'b1 || status[2] !== 1'b0)) begin
        error($sformatf("%s: STATUS reads %08h %0.2f us after the return, expected locked and no lock_lost", what,
                        status, ($realtime - start) / 1us));
        kept = 0;
      end
    end
    read_reg(CNT_LOCK_LOSS, losses);
    if (losses != 0) begin
      error($sformatf("%s: CNT_LOCK_LOSS reads %0d, expected 0", what, losses));
      kept = 0;
    end

    // A stop in mid-block may cost up to four uncorrectable codewords, so their count is only shown
    read_reg(CNT_UNCORRECTABLE, failures);
    if (kept) begin
      note($sformatf("%s: lock kept, nothing counted, %0d uncorrectable codewords", what, failures));
      return;
    end
    note($sformatf("%s: lock lost, %0d uncorrectable codewords", what, failures));

    // Lock again for the next try
    wait_locked(100us, what);
    clear_lock_lost(what);
    read_reg(CNT_LOCK_LOSS, losses);
  endtask

  // Each word of the range, stopped low and stopped high
  task automatic run_fiber_stop(input int first_word, input int last_word, input int step);
    int tries;
    int lost;
    bit kept;
    power_on();
    write_reg(LOOP, receive_loop);
    start_live_traffic();
    start_chip(RECEIVE, OE_PIX | OE_RET | OE_I2S, 3'b111);
    wait_locked(100us, "far end's superframes");
    expect_lock_losses(0, "after the first lock");
    expect_lock_lost(0, "after the first lock");
    tries = 0;
    lost = 0;
    for (int word = first_word; word <= last_word; word += step) begin
      for (int high = 0; high < 2; high++) begin
        fiber_stop_try(word, high, FIBER_STOP_LENGTHS[(tries + 3 * high) % $size(FIBER_STOP_LENGTHS)], kept);
        tries++;
        lost += !kept;
      end
    end
    note($sformatf("fiber_clk stops after words %0d to %0d: lock lost in %0d of %0d tries", first_word, last_word,
                   lost, tries));
  endtask

  // I2S with 24-bit slots

  // Frames sent at each rate
  localparam int SLOT_FRAMES = 12;

  // A frame waits for the next superframe and is parsed at that superframe's end, under 18 us in practice
  localparam realtime AUDIO_LATENCY = 30us;

  // Every frame that the source completed before the latency must have reached the line
  task automatic expect_frames_carried(input string what);
    int due;
    due = u_i2s_source.frame;
    #(AUDIO_LATENCY);
    if (audio_index < 0) begin
      error($sformatf("%s: no audio frame on the line, the source had sent %0d frames %0.0f us earlier", what, due,
                      AUDIO_LATENCY / 1us));
    end else if (audio_index / 8 < due) begin
      error($sformatf("%s: the line carried audio up to frame %0d, the source had sent %0d frames %0.0f us earlier",
                      what, audio_index / 8 - 1, due, AUDIO_LATENCY / 1us));
    end else begin
      note($sformatf("%s: frames %0d to %0d carried in order, %0d due", what, audio_first_frame, audio_index / 8 - 1,
                     due));
    end
  endtask

  task automatic run_i2s_slots();
    int slot_bits;
    int first;
    int switched;
    slot_bits = 24;
    void'($value$plusargs("slot_bits=%d", slot_bits));
    u_i2s_source.slot_bits = slot_bits;
    u_i2s_source.period = 1s / (48000.0 * 2 * slot_bits);
    note($sformatf("%0d-bit slots, bit clock %0.3f MHz at 48 kHz", slot_bits, 1us / u_i2s_source.period));
    power_on();
    gpio_sent.push_back(gpio_in);
    u_i2s_source.active = 1;
    drive_i2s = 1;
    write_reg(CTRL, 32'h0);
    write_reg(OE, {27'd0, OE_FIBER});
    write_reg(CTRL, 32'h1);
    #(100ns);
    u_fiber.capture = 1;

    // The first frame that begins after the write, or the one after it, opens the audio on the line
    first = u_i2s_source.frame + 2;
    while (u_i2s_source.frame < first + SLOT_FRAMES) begin
      @(u_i2s_source.frame_sent);
    end
    expect_frames_carried("48 kHz");
    if (audio_first_frame > first) begin
      error($sformatf("i2s slots: the first frame on the line is %0d, expected %0d or earlier", audio_first_frame,
                      first));
    end

    // Double the rate at a frame boundary
    @(u_i2s_source.frame_sent);
    u_i2s_source.period = u_i2s_source.period / 2.0;
    switched = u_i2s_source.frame;
    note($sformatf("bit clock %0.3f MHz at 96 kHz from frame %0d", 1us / u_i2s_source.period, switched));
    while (u_i2s_source.frame < switched + SLOT_FRAMES) begin
      @(u_i2s_source.frame_sent);
    end
    expect_frames_carried("96 kHz");
    note($sformatf("%0d superframes, %0d audio samples checked", u_fiber.superframes, audio_checked));
  endtask

  // Random phases from a fixed seed
  logic [31:0] random_state = 32'h2545F491;

  function automatic realtime random_time(input realtime low, input realtime high);
    int unsigned steps;
    steps = int'((high - low) / 1ps) + 1;
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return low + (random_state % steps) * 1ps;
  endfunction

  // Core datapath resets under the return framer
  bit frame_check = 0;
  bit frame_wrong = 0;
  int checked_frames = 0;
  int wrong_frames = 0;
  int port_states = 0;

  // With no USB device and no commands, the downstream port sends nothing but its state
  function automatic bit downstream_state(input logic [18:0] message);
    return message[18:14] == 5'b00001 && message[13:3] == '0 && message[2:0] <= 3'd2;
  endfunction

  // Report the first frame of each run of wrong ones
  always @(u_ret.frame_received) begin
    logic [23:0] aux;
    if (frame_check) begin
      aux = u_ret.received[$];
      checked_frames++;
      if (!aux[23] || aux[22:20] != 3'b111) begin
        wrong_frames++;
        if (!frame_wrong) begin
          error($sformatf("return frames from here carry aux %06h (GPIO valid %b, GPIO %03b) with the pins at 111",
                          aux, aux[23], aux[22:20]));
        end
        frame_wrong = 1;
      end else begin
        frame_wrong = 0;
      end
      if (aux[19]) begin
        if (downstream_state(aux[18:0])) begin
          port_states++;
        end else begin
          error($sformatf("return frame carries USB message %05h, which the chip never sent", aux[18:0]));
        end
      end
    end
  end

  // Return frames of 28 line_ref_clk cycles in receive
  localparam realtime RETURN_CLOCK = 10ns;

  task automatic run_ret_gpio_reset();
    realtime asserted;
    realtime held;
    int frames;
    int wrong;

    // Receive link locked, gpio inputs at 111
    power_on();
    gpio_in = 3'b111;
    start_live_traffic();
    write_reg(LOOP, receive_loop);
    start_chip(RECEIVE, OE_RET, 3'b000);
    u_ret.capture = 1;
    wait_locked(100us, "first lock");
    frame_check = 1;

    // Reset k falls in clock k of a return frame, at a random point of it, and lasts 5 to 8 us between the 40th
    // SCLK edges of the two writes
    for (int reset = 0; reset < 28; reset++) begin
      @(u_ret.frame_received);
      asserted = $realtime + (15 * 28 + reset) * RETURN_CLOCK + random_time(0ns, RETURN_CLOCK);
      frames = checked_frames;
      wrong = wrong_frames;
      wait_frame_start(asserted, 40);
      write_reg(RESET, 32'h8);
      check_frame_edge(asserted, 40);
      held = random_time(5us, 8us);
      wait_frame_start(asserted + held, 40);
      write_reg(RESET, 32'h0);
      check_frame_edge(asserted + held, 40);
      wait_locked(100us, $sformatf("reset %0d", reset));
      note($sformatf("reset %0d of %0.3f us: %0d return frames, %0d without GPIO 111", reset, held / 1us,
                     checked_frames - frames, wrong_frames - wrong));
    end
    frame_check = 0;

    // Totals
    if (checked_frames < 28 * 30 || u_ret.frames_bad != 0) begin
      error($sformatf("%0d return frames checked, %0d failed at the far end", checked_frames, u_ret.frames_bad));
    end
    if (wrong_frames != 0) begin
      error($sformatf("%0d of %0d return frames across the resets without GPIO 111", wrong_frames, checked_frames));
    end
    note($sformatf("%0d return frames checked, %0d without GPIO 111, %0d USB state messages", checked_frames,
                   wrong_frames, port_states));
  endtask

  // One event counted once across a core datapath reset
  //
  // Each round spoils one return frame or one marker and sets the core clock's phase to the far clock edge that
  // samples it, so that the count crosses into the core in the same cycles every round. Timed reads find the core
  // cycle in which the count arrives. The 40th SCLK edge of the write that sets RESET.core_dp then falls 30 to 150 ns
  // either side of the count, and near it the core clock's phase steps by 0.5 ns over a whole far clock period, with
  // the SCLK edge 1 ns after the core edge of the count's cycle or of the cycle before. The count is double only in a
  // few of these phases.
  localparam int SPOIL_LEAD = 16;
  localparam realtime PHASE_STEP = 0.5ns;
  localparam int PHASES = 20;

  // Spoil the return frame that starts SPOIL_LEAD frames after the next, and give the clock edge after its last bits
  task automatic spoil_frame(output realtime sampled);
    realtime spoiled_start;
    @(u_ret.frame_started);
    spoiled_start = $realtime + SPOIL_LEAD * 28 * u_ret.period;
    sampled = spoiled_start + 28 * u_ret.period - u_ret.launch;
    fork
      begin
        repeat (SPOIL_LEAD - 1) begin
          @(u_ret.frame_started);
        end
        u_ret.corrupt_frames = 1;
        @(u_ret.frame_started);
        if ($realtime - spoiled_start > 0.01ns || spoiled_start - $realtime > 0.01ns || u_ret.corrupt_frames != 0) begin
          error($sformatf("spoiled return frame started at %0.3f ns, planned for %0.3f ns", $realtime / 1ns,
                          spoiled_start / 1ns));
        end
      end
    join_none
  endtask

  // Spoil the marker of the superframe after the next, and give the clock edge on which the chip samples it
  task automatic spoil_marker(output realtime sampled);
    @(u_fiber.live_superframe);
    u_fiber.live_missed_markers = 1;
    sampled = $realtime + 680 * u_fiber.period + u_fiber.period - u_fiber.launch;
  endtask

  // Phases sit a quarter step off the far clock's 5 ns grid, so that no core edge of the crossing meets a far edge
  task automatic spoil_event(input logic [6:0] counter, input int phase, output realtime aligned);
    realtime sampled;
    if (counter == CNT_RET_CRC) begin
      spoil_frame(sampled);
    end else begin
      spoil_marker(sampled);
    end
    aligned = sampled + (phase + 0.5) * PHASE_STEP;
    align_core_clock(aligned);
  endtask

  function automatic string counter_name(input logic [6:0] counter);
    return counter == CNT_RET_CRC ? "CNT_RET_CRC" : "CNT_MARKER_MISS";
  endfunction

  // Find the core cycle whose capture meets the count
  task automatic find_count_cycle(input logic [6:0] counter, output int cycle);
    realtime aligned;
    realtime edge_time;
    logic [31:0] first;
    logic [31:0] second;
    int low;
    int high;
    int middle;
    low = -4;
    high = 28;
    while (high - low > 1) begin
      middle = (low + high) / 2;
      spoil_event(counter, 0, aligned);
      edge_time = aligned + middle * core_period + 1ns;
      wait_frame_start(edge_time, 8);
      read_reg(counter, first);
      check_frame_edge(edge_time, 8);
      read_reg(counter, second);
      note($sformatf("%s: SCLK edge 8 at core cycle %0d after the event, reads %0d and %0d", counter_name(counter),
                     middle, first, second));
      if (first + second != 1) begin
        error($sformatf("%s: one event, reads of %0d and %0d", counter_name(counter), first, second));
      end
      if (first == 0) begin
        low = middle;
      end else begin
        high = middle;
      end
    end
    if (low < -3 || high > 27) begin
      error($sformatf("%s: no capture cycle met the count", counter_name(counter)));
    end
    cycle = low;
  endtask

  task automatic count_once(input logic [6:0] counter);
    realtime aligned;
    realtime edge_time;
    realtime offset;
    logic [31:0] value;
    int cycle;
    int phase;
    int rounds;
    int total;
    int wrong;

    // Count's cycle at phase 0
    find_count_cycle(counter, cycle);
    note($sformatf("%s: the count arrives in the capture cycle of SCLK edge 8 at core cycle %0d", counter_name(counter),
                   cycle));
    rounds = 6 + 2 * PHASES;
    total = 0;
    wrong = 0;
    // Coarse offsets, then two cycles of phases
    for (int round = 0; round < rounds; round++) begin
      if (round < 6) begin
        phase = 0;
        offset = (round * 60 - 150) * 1ns;
      end else begin
        phase = (round - 6) % PHASES;
        offset = phase * PHASE_STEP - ((round - 6) / PHASES) * core_period;
      end
      // Offset is from the count at phase 0
      spoil_event(counter, phase, aligned);
      edge_time = aligned + cycle * core_period + 1ns + offset - phase * PHASE_STEP;
      wait_frame_start(edge_time, 40);
      write_reg(RESET, 32'h8);
      check_frame_edge(edge_time, 40);
      #(random_time(2us, 5us));
      write_reg(RESET, 32'h0);
      read_reg(counter, value);
      total += value;
      if (value != 1) begin
        wrong++;
        error($sformatf("%s reads %0d for one event, reset's SCLK edge 40 at %0.2f ns from the count, phase %0.2f ns",
                        counter_name(counter), value, offset / 1ns, (phase + 0.5) * PHASE_STEP / 1ns));
      end else begin
        note($sformatf("round %0d: %s reads 1, reset's SCLK edge 40 at %0.2f ns from the count, phase %0.2f ns", round,
                       counter_name(counter), offset / 1ns, (phase + 0.5) * PHASE_STEP / 1ns));
      end
      if (counter == CNT_MARKER_MISS) begin
        wait_locked(100us, $sformatf("round %0d", round));
      end
    end
    note($sformatf("%s: %0d counted for %0d events, %0d rounds read other than 1", counter_name(counter), total,
                   rounds, wrong));
  endtask

  task automatic run_count_once_ret_crc();
    power_on();
    u_ret.clock_on = 1;
    u_ret.sending = 1;
    drive_ret = 1;
    start_chip(TRANSMIT, 5'b00000, 3'b000);
    #(3us);
    expect_reg(CNT_RET_CRC, 32'h0, "CNT_RET_CRC with good frames");
    count_once(CNT_RET_CRC);
  endtask

  task automatic run_count_once_marker_miss();
    power_on();
    start_live_traffic();
    write_reg(LOOP, receive_loop);
    start_chip(RECEIVE, OE_RET, 3'b000);
    wait_locked(100us, "first lock");
    expect_reg(CNT_MARKER_MISS, 32'h0, "CNT_MARKER_MISS with every marker");
    count_once(CNT_MARKER_MISS);
  endtask

  // rst_n during an SPI frame
  localparam logic [31:0] LOOP_SHIFTED = 32'h0B0B9D1E;

  task automatic expect_reset_values(input string what);
    expect_reg(CTRL, 32'h0, $sformatf("CTRL %s", what));
    expect_reg(OE, 32'h0, $sformatf("OE %s", what));
    expect_reg(GPIO_DIR, 32'h0, $sformatf("GPIO_DIR %s", what));
    expect_reg(RESET, 32'h0, $sformatf("RESET %s", what));
    expect_reg(LOOP, LOOP_RESET, $sformatf("LOOP %s", what));
    expect_reg(AUDIO, 32'h20, $sformatf("AUDIO %s", what));
  endtask

  task automatic pulse_rst_n(input realtime low);
    rst_n = 1'b0;
    #(low);
    rst_n = 1'b1;
  endtask

  task automatic run_spi_reset_frame();
    realtime fall;
    realtime low;
    realtime first_edge;

    // Input clocks of the transmit role running
    power_on();
    u_ret.clock_on = 1;
    drive_ret = 1;
    u_video_source.active = 1;
    drive_pix = 1;

    note("rst_n pulse after spi_cs_n falls, then a whole write of 0x1F to OE");
    for (int round = 0; round < 16; round++) begin
      fall = random_time(5ns, 65ns);
      low = random_time(100ns, 200ns);
      first_edge = random_time(30ns, 230ns);
      u_spi.select_lead = fall + low + first_edge - 2 * u_spi.half_period;
      fork
        u_spi.write(OE, 32'h1F);
        begin
          wait (spi_cs_n === 1'b0);
          #(fall);
          pulse_rst_n(low);
        end
      join
      u_spi.select_lead = 0;
      note($sformatf("round %0d: rst_n low %0.1f ns after spi_cs_n for %0.1f ns, first SCLK edge %0.1f ns later", round,
                     fall / 1ns, low / 1ns, first_edge / 1ns));
      expect_reg(OE, 32'h0, $sformatf("OE after a frame begun before rst_n (round %0d)", round));
    end
    write_reg(OE, 32'h0);

    // A frame taken from SCLK edge 10 on writes LOOP_SHIFTED to LOOP, and one taken from edge 9 on writes 7 to
    // GPIO_DIR, so the gpio pins are left to their pull-ups
    note("rst_n pulse between SCLK edges 8 and 9 of a 56-bit write to AUDIO");
    drive_gpio = 3'b000;
    u_spi.extra_bits = 16;
    u_spi.extra_data = {16'd0, LOOP_SHIFTED[8:0], 7'd0};
    for (int round = 0; round < 8; round++) begin
      fall = random_time(45ns, 55ns);
      low = random_time(100ns, 140ns);
      fork
        u_spi.write(AUDIO, {1'b0, 7'h03, 1'b0, LOOP_SHIFTED[31:9]});
        begin
          wait (spi_cs_n === 1'b0);
          repeat (8) begin
            @(posedge spi_sclk);
          end
          #(fall);
          pulse_rst_n(low);
        end
      join
      note($sformatf("round %0d: rst_n low %0.1f ns after SCLK edge 8 for %0.1f ns", round, fall / 1ns, low / 1ns));
      expect_reset_values($sformatf("after a 56-bit frame cut by rst_n (round %0d)", round));
    end
    u_spi.extra_bits = 0;
  endtask

  task automatic finish();
    int total;
    total = errors + u_video_sink.errors + u_video_check.errors + u_i2s_sink.errors + u_fiber.errors + u_ret.errors + u_usb.errors;
    $display("%t %s: %0d errors (bench %0d, video %0d/%0d, audio %0d, line %0d, return %0d, usb %0d)", $realtime,
             test, total, errors, u_video_sink.errors, u_video_check.errors, u_i2s_sink.errors, u_fiber.errors,
             u_ret.errors, u_usb.errors);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d mismatches", total);
    end
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    if ($value$plusargs("seed=%d", random_state) && random_state == 0) begin
      random_state = 32'h2545F491;
    end
    case (test)
      "workload": watchdog = 600us;
      "transmit": watchdog = 400us;
      "registers": watchdog = 1000us;
      "pads": watchdog = 200us;
      "usb_host": watchdog = 4.5ms;
      "usb_device": watchdog = 6.5ms;
      "usb_resume": watchdog = 30ms;
      "usb_halt": watchdog = 4.5ms;
      "fiber_stop_late": watchdog = 2ms;
      "fiber_stop_mid": watchdog = 2ms;
      "ret_gpio_reset": watchdog = 2ms;
      "count_once_ret_crc": watchdog = 2ms;
      "count_once_marker_miss": watchdog = 3ms;
      default: watchdog = 1ms;
    endcase

    // Losses of lock end three runs
    if (test == "registers" || test == "lock" || test == "resets_rx") begin
      watchdog += 800us;
    end
    $display("%t %s: start, core clock %0.3f ns", $realtime, test, core_period / 1ns);
    case (test)
      "registers": run_registers();
      "pads": run_pads();
      "workload": run_workload();
      "transmit": run_transmit();
      "retlink": run_retlink();
      "lock": run_lock();
      "resets_tx": run_resets_transmit();
      "line_stop": run_line_stop();
      "restart_tx_line_ref": run_restart(TRANSMIT, "line_ref_clk");
      "restart_tx_ret": run_restart(TRANSMIT, "ret_clk");
      "restart_tx_pix": run_restart(TRANSMIT, "pix_clk");
      "restart_rx_fiber": run_restart(RECEIVE, "fiber_clk");
      "restart_rx_line_ref": run_restart(RECEIVE, "line_ref_clk");
      "restart_rx_pix": run_restart(RECEIVE, "pix_clk");
      "restart_tx_line_ref_twice": run_line_twice();
      "restart_tx_line_ref_start": run_line_start();
      "restart_tx_pix_twice": run_pixel_twice();
      "resets_rx": run_resets_receive();
      "vcxo": run_vcxo();
      "ingress": run_ingress();
      "usb_host": run_usb_host();
      "usb_device": run_usb_device();
      "usb_resume": run_usb_resume();
      "usb_halt": run_usb_halt();
      "rx_shifted_codewords": run_shifted_codewords();
      "fiber_stop_late": run_fiber_stop(334, 339, 1);
      "fiber_stop_mid": run_fiber_stop(303, 333, 5);
      "i2s_24bit_slots": run_i2s_slots();
      "ret_gpio_reset": run_ret_gpio_reset();
      "count_once_ret_crc": run_count_once_ret_crc();
      "count_once_marker_miss": run_count_once_marker_miss();
      "spi_reset_frame": run_spi_reset_frame();
      default: error($sformatf("unknown test %s", test));
    endcase

    // Loss of lock checks
    case (test)
      "registers": run_lock_loss_reads();
      "lock": run_lock_loss_causes();
      "resets_rx": run_lock_loss_resets();
      default: ;
    endcase
    finish();
  end

  initial begin
    #(1ps);
    #(watchdog);
    error($sformatf("watchdog expired after %0.1f us", watchdog / 1us));
    finish();
  end

endmodule
