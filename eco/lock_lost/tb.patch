--- a/tb/fmx_chip_tb.sv
+++ b/tb/fmx_chip_tb.sv
@@ -22,8 +22,9 @@
   localparam logic [6:0] CNT_LINE_UNDERRUN = 7'h18;
   localparam logic [6:0] CNT_LOCK_LOSS = 7'h19;
 
-  localparam logic [31:0] ID_VALUE = 32'h464D5803;
+  localparam logic [31:0] ID_VALUE = 32'h464D5804;
   localparam logic [31:0] LOOP_RESET = 32'h02000810;
+  localparam logic [31:0] LOCK_LOST = 32'h00000004;
 
   localparam logic [4:0] OE_PIX = 5'b00001;
   localparam logic [4:0] OE_FIBER = 5'b00010;
@@ -1266,6 +1267,7 @@
     start_receive_checks();
     start_stream();
     wait_locked(80us, "lock");
+    expect_lock_lost(0, "at the first lock");
     clear_counters();
     locked = 1;
     window_misses = '{0, 0};
@@ -2987,6 +2989,19 @@
     end
   endtask
 
+  task automatic expect_lock_lost(input bit value, input string what);
+    logic [31:0] status;
+    read_reg(STATUS, status);
+    if (status[2] !== value) begin
+      error($sformatf("STATUS.lock_lost %s: STATUS reads %08h, expected bit 2 at %0d", what, status, value));
+    end
+  endtask
+
+  task automatic clear_lock_lost(input string what);
+    write_reg(STATUS, LOCK_LOST);
+    expect_lock_lost(0, what);
+  endtask
+
   // Four missed markers
   task automatic miss_markers(output realtime fourth_sampled);
     @(u_fiber.live_superframe);
@@ -3092,6 +3107,8 @@
     wait_locked(100us, "after a timed reset");
   endtask
 
+  localparam logic [31:0] STATUS_PATTERNS [3] = '{32'h00000000, 32'hFFFFFFFA, 32'hFFFFFFFF};
+
   // Each cause once, then three times
   task automatic run_lock_loss_causes();
     string causes [3] = '{"markers", "codewords", "overrun"};
@@ -3102,11 +3119,28 @@
     wait_lock_lost("end of the stream");
     expect_lock_losses(3, "after the lock case");
 
+    // The flag has held through the case's reads of STATUS and the read of the counter
+    note("STATUS.lock_lost: set by the case's losses, then writes of 0 and of 1 to bit 2");
+    expect_lock_lost(1, "after the lock case and a read of CNT_LOCK_LOSS");
+    write_reg(STATUS, 32'h0);
+    expect_lock_lost(1, "after a write of 0");
+    write_reg(STATUS, ~LOCK_LOST);
+    expect_lock_lost(1, "after a write of 0 to bit 2 alone");
+    clear_lock_lost("after a write of 1");
+
     // Onto the far end's superframes
     start_live_traffic();
     wait_locked(100us, "far end's superframes");
     expect_lock_losses(0, "after the lock on the far end's superframes");
 
+    // Neither clear locked nor set searching by a write
+    note("STATUS: bits 1:0 ignore writes while locked");
+    foreach (STATUS_PATTERNS[index]) begin
+      write_reg(STATUS, STATUS_PATTERNS[index]);
+      expect_reg(STATUS, 32'h1, $sformatf("STATUS bits 1:0 after a write of %08h while locked",
+                                          STATUS_PATTERNS[index]));
+    end
+
     // The first slow core lasts 60 us, and every search under it ends in an overrun in HOLD, which is no loss of lock
     foreach (causes[index]) begin
       for (int losses = 1; losses <= 3; losses += 2) begin
@@ -3115,7 +3149,9 @@
           lose_lock(causes[index], losses == 1 ? 60us : 10us);
         end
         expect_lock_losses(losses, $sformatf("after losses of lock by %s", causes[index]));
+        expect_lock_lost(1, $sformatf("after losses of lock by %s and a read of CNT_LOCK_LOSS", causes[index]));
         expect_lock_losses(0, $sformatf("read again after losses of lock by %s", causes[index]));
+        clear_lock_lost($sformatf("cleared after losses of lock by %s", causes[index]));
       end
     end
   endtask
@@ -3178,25 +3214,73 @@
     end
     wait_locked(100us, "after the subtraction");
 
+    // A read of STATUS in the cycle of the count returns the flag as it was, and the next read returns it set
+    note("STATUS.lock_lost: a read of STATUS whose capture cycle meets the count");
+    clear_lock_lost("before a timed read of STATUS");
+    timed_loss(low, edge_time);
+    wait_frame_start(edge_time, 8);
+    read_reg(STATUS, first);
+    check_frame_edge(edge_time, 8);
+    read_reg(STATUS, second);
+    if (first[2] !== 1'b0 || second[2] !== 1'b1) begin
+      error($sformatf("STATUS.lock_lost: reads in and after the count's cycle give bit 2 at %b and %b, expected 0, 1",
+                      first[2], second[2]));
+    end
+    expect_lock_losses(1, "after a timed read of STATUS");
+    wait_locked(100us, "after a timed read of STATUS");
+
+    // A clearing write in the cycle of the count leaves the flag set, and one a cycle later clears it
+    for (int offset = 0; offset < 2; offset++) begin
+      note($sformatf("STATUS.lock_lost: a clearing write %0d core cycles after the count's", offset));
+      clear_lock_lost("before a timed clearing write");
+      timed_loss(low + offset, edge_time);
+      wait_frame_start(edge_time, 40);
+      write_reg(STATUS, LOCK_LOST);
+      check_frame_edge(edge_time, 40);
+      expect_lock_lost(offset == 0, offset == 0 ? "after a clearing write in the cycle of the count" :
+                                                  "after a clearing write in the cycle after the count");
+      expect_lock_losses(1, "after a timed clearing write");
+      wait_locked(100us, "after a timed clearing write");
+    end
+
     // A core datapath reset two cycles before the count arrives and in the cycle in which it arrives counts it once.
     // A wide reset may drop it
+    // The flag follows the count, also where the wide reset drops the loss
     foreach (reset_cycles[index]) begin
       note($sformatf("CNT_LOCK_LOSS: %s while the loss crosses into the core", reset_names[index]));
+      clear_lock_lost($sformatf("before %s", reset_names[index]));
       timed_reset(low + reset_cycles[index], reset_bits[index], first);
       if (first > 1 || (first == 0 && reset_bits[index][3])) begin
         error($sformatf("CNT_LOCK_LOSS reads %0d for a loss met by %s", first, reset_names[index]));
       end
+      expect_lock_lost(first != 0, $sformatf("after a loss met by %s, counted %0d times", reset_names[index],
+                                             first));
     end
     expect_lock_losses(0, "at the end");
   endtask
 
   // Resets while locked
+  task automatic reset_while_locked(input string name, input logic [6:0] address, input logic [3:0] held,
+                                    input logic [3:0] released, input realtime delay, input bit lock_lost);
+    expect_lock_losses(0, $sformatf("before %s", name));
+    @(u_fiber.live_superframe);
+    #(delay);
+    note($sformatf("CNT_LOCK_LOSS: %s while locked, lock_lost at %0d", name, lock_lost));
+    write_reg(address, {28'd0, held});
+    #(2us);
+    write_reg(address, {28'd0, released});
+    expect_lock_losses(0, $sformatf("right after %s", name));
+    expect_lock_lost(lock_lost, $sformatf("right after %s", name));
+    wait_locked(100us, name);
+  endtask
+
   task automatic run_lock_loss_resets();
     string      names [5] = '{"RESET.wide", "RESET.core_dp", "RESET.core_dp", "RESET.core_dp", "CTRL.run at 0"};
     logic [6:0] addresses [5] = '{RESET, RESET, RESET, RESET, CTRL};
     logic [3:0] held [5] = '{4'b0010, 4'b1000, 4'b1000, 4'b1000, {1'b0, RECEIVE, RECEIVE, 1'b0}};
     logic [3:0] released [5] = '{4'b0000, 4'b0000, 4'b0000, 4'b0000, {1'b0, RECEIVE, RECEIVE, 1'b1}};
     realtime    delays [5] = '{1.1us, 0.3us, 1.5us, 2.8us, 4.1us};
+    int         again [3] = '{0, 1, 4};
 
     // rst_n in mid-traffic
     note("CNT_LOCK_LOSS: rst_n while locked, and a read in the core cycle in which rst_n rises");
@@ -3212,17 +3296,29 @@
 
     // Each reset in turn
     foreach (names[index]) begin
-      expect_lock_losses(0, $sformatf("before %s", names[index]));
-      @(u_fiber.live_superframe);
-      #(delays[index]);
-      note($sformatf("CNT_LOCK_LOSS: %s while locked", names[index]));
-      write_reg(addresses[index], {28'd0, held[index]});
-      #(2us);
-      write_reg(addresses[index], {28'd0, released[index]});
-      expect_lock_losses(0, $sformatf("right after %s", names[index]));
-      wait_locked(100us, names[index]);
+      reset_while_locked(names[index], addresses[index], held[index], released[index], delays[index], 0);
     end
     expect_lock_losses(0, "after the resets");
+
+    // The same kinds of reset with the flag set
+    note("STATUS.lock_lost: one loss of lock, then resets with the flag set");
+    lose_lock("markers", 0);
+    expect_lock_losses(1, "after the loss before the resets");
+    foreach (again[step]) begin
+      reset_while_locked(names[again[step]], addresses[again[step]], held[again[step]], released[again[step]],
+                         delays[again[step]], 1);
+    end
+
+    // rst_n with the flag set
+    note("STATUS.lock_lost: rst_n with the flag set");
+    gpio_dir = 3'b000;
+    rst_n = 1'b0;
+    #(300ns);
+    @(posedge core_clk);
+    rst_n = 1'b1;
+    expect_lock_lost(0, "right after rst_n");
+    start_chip(RECEIVE, OE_PIX | OE_RET | OE_I2S, 3'b111);
+    wait_locked(100us, "after rst_n with the flag set");
   endtask
 
   task automatic finish();
@@ -3245,7 +3341,7 @@
     case (test)
       "workload": watchdog = 600us;
       "transmit": watchdog = 400us;
-      "registers": watchdog = 800us;
+      "registers": watchdog = 1000us;
       "pads": watchdog = 200us;
       "usb_host": watchdog = 4.5ms;
       "usb_device": watchdog = 6.5ms;
--- /dev/null
+++ b/tb/fmx_regs_tb.sv
@@ -0,0 +1,195 @@
+// Register file testbench
+
+module fmx_regs_tb;
+
+  localparam logic [6:0] STATUS = 7'h05;
+  localparam logic [6:0] CNT_LOCK_LOSS = 7'h19;
+  localparam logic [31:0] LOCK_LOST = 32'h00000004;
+
+  logic        clk = 1'b0;
+  logic        rst_n = 1'b0;
+  logic [6:0]  reg_addr = STATUS;
+  logic        reg_read = 1'b0;
+  logic        reg_read_done = 1'b0;
+  logic        reg_write = 1'b0;
+  logic [31:0] reg_wdata = '0;
+  logic [31:0] reg_rdata;
+  logic        cnt_lock_loss = 1'b0;
+  realtime     period = 8.474ns;
+  int          errors = 0;
+
+  fmx_regs dut (
+    .clk                  (clk),
+    .rst_n                (rst_n),
+    .reg_addr             (reg_addr),
+    .reg_read             (reg_read),
+    .reg_read_done        (reg_read_done),
+    .reg_write            (reg_write),
+    .reg_wdata            (reg_wdata),
+    .reg_rdata            (reg_rdata),
+    .ctrl_run             (),
+    .ctrl_role            (),
+    .ctrl_pix_src         (),
+    .oe_pix               (),
+    .oe_fiber             (),
+    .oe_ret               (),
+    .oe_i2s               (),
+    .oe_usb               (),
+    .gpio_dir             (),
+    .rst_req_pix          (),
+    .rst_req_wide         (),
+    .rst_req_ret          (),
+    .rst_req_dp           (),
+    .loop_kp              (),
+    .loop_ki              (),
+    .loop_setpoint        (),
+    .aud_setpoint         (),
+    .stat_locked          (1'b0),
+    .stat_searching       (1'b0),
+    .cnt_corrected        (1'b0),
+    .cnt_corrected_nerr   (4'd0),
+    .cnt_uncorrectable    (1'b0),
+    .cnt_header_fault     (1'b0),
+    .cnt_marker_miss      (1'b0),
+    .cnt_ret_crc_fail     (1'b0),
+    .cnt_egress_underflow (1'b0),
+    .cnt_egress_overflow  (1'b0),
+    .cnt_ingress_overflow (1'b0),
+    .cnt_usb_drop         (1'b0),
+    .cnt_line_underrun    (1'b0),
+    .cnt_lock_loss        (cnt_lock_loss),
+    .stat_fill            (12'd0)
+  );
+
+  initial begin
+    real period_ns;
+    if ($value$plusargs("period_ns=%f", period_ns)) begin
+      period = period_ns * 1ns;
+    end
+    forever begin
+      #(period / 2.0);
+      clk = ~clk;
+    end
+  end
+
+  task automatic error(input string text);
+    errors++;
+    $display("%t ERROR %s", $realtime, text);
+  endtask
+
+  task automatic note(input string text);
+    $display("%t first_cycle: %s", $realtime, text);
+  endtask
+
+  // Drive the ports a step after each edge
+  task automatic next_cycle();
+    @(posedge clk);
+    #(1ns);
+  endtask
+
+  task automatic read_reg(input logic [6:0] address, output logic [31:0] value);
+    reg_addr = address;
+    reg_read = 1'b1;
+    next_cycle();
+    reg_read = 1'b0;
+    value = reg_rdata;
+    reg_read_done = 1'b1;
+    next_cycle();
+    reg_read_done = 1'b0;
+  endtask
+
+  task automatic expect_reg(input logic [6:0] address, input logic [31:0] value, input string what);
+    logic [31:0] got;
+    read_reg(address, got);
+    if (got !== value) begin
+      error($sformatf("%s: register 0x%02h reads %08h, expected %08h", what, address, got, value));
+    end
+  endtask
+
+  task automatic lose_lock();
+    cnt_lock_loss = 1'b1;
+    next_cycle();
+    cnt_lock_loss = 1'b0;
+  endtask
+
+  // Release rst_n a step after an edge, as the core's reset synchronizer does, so that the next edge ends the
+  // first cycle. The edge before ends the last cycle in reset, which sees the loss given here.
+  task automatic reset(input bit loss);
+    rst_n = 1'b0;
+    repeat (3) next_cycle();
+    cnt_lock_loss = loss;
+    next_cycle();
+    cnt_lock_loss = 1'b0;
+    rst_n = 1'b1;
+  endtask
+
+  // Read STATUS in the first cycle, with a clearing write and a loss in the same cycle if asked
+  task automatic read_first_cycle(input bit clearing_write, input bit loss, input string what);
+    logic [31:0] status;
+    reg_addr = STATUS;
+    reg_read = 1'b1;
+    reg_write = clearing_write;
+    reg_wdata = LOCK_LOST;
+    cnt_lock_loss = loss;
+    next_cycle();
+    reg_read = 1'b0;
+    reg_write = 1'b0;
+    reg_wdata = '0;
+    cnt_lock_loss = 1'b0;
+    status = reg_rdata;
+    reg_read_done = 1'b1;
+    next_cycle();
+    reg_read_done = 1'b0;
+    if (status !== 32'h0) begin
+      error($sformatf("STATUS.lock_lost: a read in the first core cycle after rst_n returns %08h, expected 00000000 %s",
+                      status, what));
+    end
+  endtask
+
+  initial begin
+    $display("%t first_cycle: start, core clock %0.3f ns", $realtime, period / 1ns);
+
+    // Set the flag after a first reset
+    note("a loss of lock sets the flag");
+    reset(0);
+    next_cycle();
+    lose_lock();
+    expect_reg(STATUS, LOCK_LOST, "STATUS.lock_lost after a loss");
+    expect_reg(CNT_LOCK_LOSS, 32'd1, "CNT_LOCK_LOSS after a loss");
+
+    // Loss dropped in the last cycle in reset
+    note("rst_n with the flag set, a loss in the last cycle in reset, a read in the first cycle after it");
+    reset(1);
+    read_first_cycle(0, 0, "after a loss in the last cycle in reset");
+    expect_reg(STATUS, 32'h0, "STATUS.lock_lost after a loss in the last core cycle in reset");
+    expect_reg(CNT_LOCK_LOSS, 32'd0, "CNT_LOCK_LOSS after a loss in the last core cycle in reset");
+
+    // Read, clearing write and loss in the first cycle
+    note("rst_n with the flag set, then a read, a clearing write and a loss in the first cycle after it");
+    lose_lock();
+    expect_reg(STATUS, LOCK_LOST, "STATUS.lock_lost before rst_n");
+    expect_reg(CNT_LOCK_LOSS, 32'd1, "CNT_LOCK_LOSS before rst_n");
+    reset(0);
+    read_first_cycle(1, 1, "with a clearing write and a loss");
+    expect_reg(STATUS, LOCK_LOST,
+               "STATUS.lock_lost after a clearing write and a loss in the first core cycle after rst_n");
+    expect_reg(CNT_LOCK_LOSS, 32'd1, "CNT_LOCK_LOSS after a loss in the first core cycle after rst_n");
+
+    $display("%t first_cycle: %0d errors", $realtime, errors);
+    if (errors == 0) begin
+      $display("BENCH PASS");
+    end else begin
+      $display("BENCH FAIL");
+      $error("%0d mismatches", errors);
+    end
+    $finish;
+  end
+
+  initial begin
+    #(100us);
+    error("watchdog expired after 100 us");
+    $display("BENCH FAIL");
+    $fatal(1, "watchdog");
+  end
+
+endmodule
