// Register file counter test

`timescale 1ns / 1ps

module regs_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [6:0]  reg_addr = '0;
  logic        reg_read = 1'b0;
  logic        reg_read_done = 1'b0;
  logic        reg_write = 1'b0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic        cnt_corrected = 1'b0;
  logic [3:0]  cnt_corrected_nerr = '0;
  logic        cnt_uncorrectable = 1'b0;
  logic        cnt_egress_underflow = 1'b0;
  logic        cnt_egress_overflow = 1'b0;

  int passed = 0;
  int failed = 0;

  fmx_regs dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .reg_addr             (reg_addr),
    .reg_read             (reg_read),
    .reg_read_done        (reg_read_done),
    .reg_write            (reg_write),
    .reg_wdata            (reg_wdata),
    .reg_rdata            (reg_rdata),
    .ctrl_run             (),
    .ctrl_role            (),
    .ctrl_pix_src         (),
    .oe_pix               (),
    .oe_fiber             (),
    .oe_ret               (),
    .oe_i2s               (),
    .oe_usb               (),
    .gpio_dir             (),
    .rst_req_pix          (),
    .rst_req_wide         (),
    .rst_req_ret          (),
    .rst_req_dp           (),
    .loop_kp              (),
    .loop_ki              (),
    .loop_setpoint        (),
    .aud_setpoint         (),
    .stat_locked          (1'b0),
    .stat_searching       (1'b1),
    .cnt_corrected        (cnt_corrected),
    .cnt_corrected_nerr   (cnt_corrected_nerr),
    .cnt_uncorrectable    (cnt_uncorrectable),
    .cnt_header_fault     (1'b0),
    .cnt_marker_miss      (1'b0),
    .cnt_ret_crc_fail     (1'b0),
    .cnt_egress_underflow (cnt_egress_underflow),
    .cnt_egress_overflow  (cnt_egress_overflow),
    .cnt_ingress_overflow (1'b0),
    .cnt_usb_drop         (1'b0),
    .stat_fill            (12'hABC)
  );

  always #4.237 clk = ~clk;

  initial begin
    #100us;
    $display("regs: watchdog expired");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "watchdog");
  end

  task automatic check(input string name, input logic [31:0] got, input logic [31:0] want);
    if (got === want) begin
      passed++;
      $display("regs: pass %s (0x%08h)", name, got);
    end else begin
      failed++;
      $display("regs: FAIL %s: got 0x%08h, want 0x%08h", name, got, want);
    end
  endtask

  // Drive strobes between clock edges
  task automatic step();
    @(posedge clk);
    #1;
  endtask

  task automatic pulse_uncorrectable(input int count);
    for (int i = 0; i < count; i++) begin
      cnt_uncorrectable = 1'b1;
      step();
      cnt_uncorrectable = 1'b0;
      step();
    end
  endtask

  task automatic start_read(input logic [6:0] addr);
    reg_addr = addr;
    reg_read = 1'b1;
    step();
    reg_read = 1'b0;
    step();
  endtask

  task automatic finish_read();
    reg_read_done = 1'b1;
    step();
    reg_read_done = 1'b0;
    step();
  endtask

  task automatic read_value(input logic [6:0] addr, output logic [31:0] value);
    start_read(addr);
    value = reg_rdata;
    finish_read();
  endtask

  initial begin
    logic [31:0] value;

    $display("regs: reset");
    #50;
    rst_n = 1'b1;
    step();

    $display("regs: status and fill");
    read_value(7'h05, value);
    check("STATUS", value, 32'h0000_0002);
    read_value(7'h08, value);
    check("FILL", value, 32'h0000_0ABC);

    $display("regs: plain clear on read");
    pulse_uncorrectable(5);
    read_value(7'h11, value);
    check("count read", value, 32'd5);
    read_value(7'h11, value);
    check("count cleared", value, 32'd0);

    $display("regs: counts during a frame are kept");
    pulse_uncorrectable(3);
    start_read(7'h11);
    check("count captured", reg_rdata, 32'd3);
    pulse_uncorrectable(2);
    finish_read();
    read_value(7'h11, value);
    check("counts after capture kept", value, 32'd2);

    $display("regs: count in the capture cycle");
    pulse_uncorrectable(4);
    reg_addr = 7'h11;
    reg_read = 1'b1;
    cnt_uncorrectable = 1'b1;
    step();
    reg_read = 1'b0;
    cnt_uncorrectable = 1'b0;
    step();
    check("capture excludes same-cycle count", reg_rdata, 32'd4);
    finish_read();
    read_value(7'h11, value);
    check("same-cycle count kept", value, 32'd1);

    $display("regs: count in the commit cycle");
    pulse_uncorrectable(2);
    start_read(7'h11);
    reg_read_done = 1'b1;
    cnt_uncorrectable = 1'b1;
    step();
    reg_read_done = 1'b0;
    cnt_uncorrectable = 1'b0;
    step();
    read_value(7'h11, value);
    check("commit-cycle count kept", value, 32'd1);

    $display("regs: aborted read keeps the count");
    pulse_uncorrectable(6);
    start_read(7'h11);
    read_value(7'h11, value);
    check("count after aborted read", value, 32'd6);

    $display("regs: corrected symbols saturate");
    cnt_corrected_nerr = 4'd8;
    cnt_corrected = 1'b1;
    repeat (8200) step();
    cnt_corrected = 1'b0;
    step();
    read_value(7'h10, value);
    check("saturated at 0xFFFF", value, 32'h0000_FFFF);
    read_value(7'h10, value);
    check("cleared after saturation", value, 32'd0);

    $display("regs: egress halves");
    cnt_egress_underflow = 1'b1;
    repeat (3) step();
    cnt_egress_underflow = 1'b0;
    cnt_egress_overflow = 1'b1;
    repeat (7) step();
    cnt_egress_overflow = 1'b0;
    step();
    read_value(7'h15, value);
    check("CNT_EGRESS", value, 32'h0007_0003);
    read_value(7'h15, value);
    check("CNT_EGRESS cleared", value, 32'd0);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
