// Register file testbench

module fmx_regs_tb;

  localparam logic [6:0] STATUS = 7'h05;
  localparam logic [6:0] CNT_LOCK_LOSS = 7'h19;
  localparam logic [31:0] LOCK_LOST = 32'h00000004;
  localparam int COUNT_LIMIT = 65535;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [6:0]  reg_addr = STATUS;
  logic        reg_read = 1'b0;
  logic        reg_read_done = 1'b0;
  logic        reg_write = 1'b0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic        cnt_lock_loss = 1'b0;
  realtime     period = 8.474ns;
  int          errors = 0;
  string       group = "first_cycle";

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
    .stat_searching       (1'b0),
    .cnt_corrected        (1'b0),
    .cnt_corrected_nerr   (4'd0),
    .cnt_uncorrectable    (1'b0),
    .cnt_header_fault     (1'b0),
    .cnt_marker_miss      (1'b0),
    .cnt_ret_crc_fail     (1'b0),
    .cnt_egress_underflow (1'b0),
    .cnt_egress_overflow  (1'b0),
    .cnt_ingress_overflow (1'b0),
    .cnt_usb_drop         (1'b0),
    .cnt_line_underrun    (1'b0),
    .cnt_lock_loss        (cnt_lock_loss),
    .stat_fill            (12'd0)
  );

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      period = period_ns * 1ns;
    end
    forever begin
      #(period / 2.0);
      clk = ~clk;
    end
  end

  task automatic error(input string text);
    errors++;
    $display("%t ERROR %s", $realtime, text);
  endtask

  task automatic note(input string text);
    $display("%t %s: %s", $realtime, group, text);
  endtask

  // Drive the ports a step after each edge
  task automatic next_cycle();
    @(posedge clk);
    #(1ns);
  endtask

  task automatic read_reg(input logic [6:0] address, output logic [31:0] value);
    reg_addr = address;
    reg_read = 1'b1;
    next_cycle();
    reg_read = 1'b0;
    value = reg_rdata;
    reg_read_done = 1'b1;
    next_cycle();
    reg_read_done = 1'b0;
  endtask

  task automatic expect_reg(input logic [6:0] address, input logic [31:0] value, input string what);
    logic [31:0] got;
    read_reg(address, got);
    if (got !== value) begin
      error($sformatf("%s: register 0x%02h reads %08h, expected %08h", what, address, got, value));
    end
  endtask

  task automatic write_reg(input logic [6:0] address, input logic [31:0] value);
    reg_addr = address;
    reg_write = 1'b1;
    reg_wdata = value;
    next_cycle();
    reg_write = 1'b0;
    reg_wdata = '0;
  endtask

  task automatic lose_lock();
    cnt_lock_loss = 1'b1;
    next_cycle();
    cnt_lock_loss = 1'b0;
  endtask

  // Release rst_n a step after an edge, as the core's reset synchronizer does, so that the next edge ends the
  // first cycle. The edge before ends the last cycle in reset, which sees the loss given here.
  task automatic reset(input bit loss);
    rst_n = 1'b0;
    repeat (3) next_cycle();
    cnt_lock_loss = loss;
    next_cycle();
    cnt_lock_loss = 1'b0;
    rst_n = 1'b1;
  endtask

  // Read STATUS in the first cycle, with a clearing write and a loss in the same cycle if asked
  task automatic read_first_cycle(input bit clearing_write, input bit loss, input string what);
    logic [31:0] status;
    reg_addr = STATUS;
    reg_read = 1'b1;
    reg_write = clearing_write;
    reg_wdata = LOCK_LOST;
    cnt_lock_loss = loss;
    next_cycle();
    reg_read = 1'b0;
    reg_write = 1'b0;
    reg_wdata = '0;
    cnt_lock_loss = 1'b0;
    status = reg_rdata;
    reg_read_done = 1'b1;
    next_cycle();
    reg_read_done = 1'b0;
    if (status !== 32'h0) begin
      error($sformatf("STATUS.lock_lost: a read in the first core cycle after rst_n returns %08h, expected 00000000 %s",
                      status, what));
    end
  endtask

  initial begin
    $display("%t first_cycle: start, core clock %0.3f ns", $realtime, period / 1ns);

    // Set the flag after a first reset
    note("a loss of lock sets the flag");
    reset(0);
    next_cycle();
    lose_lock();
    expect_reg(STATUS, LOCK_LOST, "STATUS.lock_lost after a loss");
    expect_reg(CNT_LOCK_LOSS, 32'd1, "CNT_LOCK_LOSS after a loss");

    // Loss dropped in the last cycle in reset
    note("rst_n with the flag set, a loss in the last cycle in reset, a read in the first cycle after it");
    reset(1);
    read_first_cycle(0, 0, "after a loss in the last cycle in reset");
    expect_reg(STATUS, 32'h0, "STATUS.lock_lost after a loss in the last core cycle in reset");
    expect_reg(CNT_LOCK_LOSS, 32'd0, "CNT_LOCK_LOSS after a loss in the last core cycle in reset");

    // Read, clearing write and loss in the first cycle
    note("rst_n with the flag set, then a read, a clearing write and a loss in the first cycle after it");
    lose_lock();
    expect_reg(STATUS, LOCK_LOST, "STATUS.lock_lost before rst_n");
    expect_reg(CNT_LOCK_LOSS, 32'd1, "CNT_LOCK_LOSS before rst_n");
    reset(0);
    read_first_cycle(1, 1, "with a clearing write and a loss");
    expect_reg(STATUS, LOCK_LOST,
               "STATUS.lock_lost after a clearing write and a loss in the first core cycle after rst_n");
    expect_reg(CNT_LOCK_LOSS, 32'd1, "CNT_LOCK_LOSS after a loss in the first core cycle after rst_n");

    // Saturate the counter, then lose lock once more
    // The crossing delivers one-cycle pulses with at least a cycle between them, so the losses come every other
    // cycle. The counter is not read on the way, since a read subtracts what it returns.
    group = "saturation";
    note($sformatf("%0d losses bring CNT_LOCK_LOSS to 0xFFFF", COUNT_LIMIT));
    for (int loss = 0; loss < COUNT_LIMIT; loss++) begin
      lose_lock();
      next_cycle();
    end
    write_reg(STATUS, LOCK_LOST);
    expect_reg(STATUS, 32'h0, "STATUS.lock_lost after a clearing write with CNT_LOCK_LOSS at 0xFFFF");

    note("one more loss, which the counter drops, still sets the flag");
    lose_lock();
    next_cycle();
    expect_reg(STATUS, LOCK_LOST, "STATUS.lock_lost after a loss that CNT_LOCK_LOSS drops at 0xFFFF");
    expect_reg(CNT_LOCK_LOSS, 32'h0000FFFF, "CNT_LOCK_LOSS after 65,536 losses, saturated rather than wrapped");

    $display("%t fmx_regs_tb: %0d errors", $realtime, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d mismatches", errors);
    end
    $finish;
  end

  initial begin
    #(2ms);
    error("watchdog expired after 2 ms");
    $display("BENCH FAIL");
    $fatal(1, "watchdog");
  end

endmodule
