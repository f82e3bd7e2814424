diff -ru a/tb/fmx_chip_tb.sv b/tb/fmx_chip_tb.sv
--- a/tb/fmx_chip_tb.sv
+++ b/tb/fmx_chip_tb.sv
@@ -20,8 +20,9 @@
   localparam logic [6:0] CNT_INGRESS = 7'h16;
   localparam logic [6:0] CNT_USB_DROP = 7'h17;
   localparam logic [6:0] CNT_LINE_UNDERRUN = 7'h18;
+  localparam logic [6:0] CNT_LOCK_LOSS = 7'h19;
 
-  localparam logic [31:0] ID_VALUE = 32'h464D5801;
+  localparam logic [31:0] ID_VALUE = 32'h464D5802;
   localparam logic [31:0] LOOP_RESET = 32'h02000810;
 
   localparam logic [4:0] OE_PIX = 5'b00001;
@@ -2472,6 +2473,277 @@
     end
   endtask
 
+  // Loss of lock counter
+  //
+  // These checks end their runs on superframes that the far end builds itself, leaving out markers or spoiling
+  // codewords on request. Every loss of lock takes a new search, about 60 us of traffic.
+
+  task automatic stop_case_checks();
+    u_video_sink.sample_pins = 0;
+    u_i2s_sink.enable = 0;
+    gpio_watch = 0;
+  endtask
+
+  // Far end's own superframes
+  task automatic start_live_traffic();
+    stop_case_checks();
+    u_fiber.live_entries = '{64, 0, 0, 0, 440, 0, 0, 0};
+    u_fiber.live_gpio_step = 1;
+    u_fiber.live = 1;
+    start_receive_traffic();
+    u_fiber.playing = 1;
+  endtask
+
+  task automatic expect_lock_losses(input int count, input string what);
+    expect_reg(CNT_LOCK_LOSS, count, $sformatf("CNT_LOCK_LOSS %s", what));
+  endtask
+
+  task automatic wait_lock_lost(input string what);
+    bit reached;
+    wait_status(2'b01, 2'b00, 60us, reached);
+    if (!reached) begin
+      error($sformatf("%s: lock not lost", what));
+    end
+  endtask
+
+  // Four missed markers
+  task automatic miss_markers(output realtime fourth_sampled);
+    @(u_fiber.live_superframe);
+    u_fiber.live_missed_markers = 4;
+    fourth_sampled = $realtime + 4 * 680 * u_fiber.period + u_fiber.period - u_fiber.launch;
+  endtask
+
+  // Slow receive core
+  task automatic slow_core(input realtime length);
+    realtime nominal;
+    nominal = core_period;
+    core_period = 12ns;
+    #(length);
+    core_period = nominal;
+  endtask
+
+  // One loss, then the relock
+  task automatic lose_lock(input string cause, input realtime slow_length);
+    realtime fourth_sampled;
+    case (cause)
+      "markers": miss_markers(fourth_sampled);
+      "codewords": begin
+        @(u_fiber.live_superframe);
+        u_fiber.live_failed_codewords = 4;
+      end
+      "overrun": slow_core(slow_length);
+      default: error($sformatf("no loss of lock by %s", cause));
+    endcase
+    wait_lock_lost(cause);
+    wait_locked(100us, cause);
+  endtask
+
+  // Frames timed at the pins
+  task automatic wait_frame_start(input realtime edge_time, input int sclk_edge);
+    realtime start;
+    start = edge_time - sclk_edge * 2 * u_spi.half_period;
+    if (start < $realtime || u_spi.busy) begin
+      error($sformatf("no frame can put SCLK edge %0d at %0.3f ns", sclk_edge, edge_time / 1ns));
+    end else begin
+      #(start - $realtime);
+    end
+  endtask
+
+  task automatic check_frame_edge(input realtime edge_time, input int sclk_edge);
+    realtime seen;
+    seen = u_spi.last_edge - (40 - sclk_edge) * 2 * u_spi.half_period;
+    if (seen - edge_time > 0.01ns || edge_time - seen > 0.01ns) begin
+      error($sformatf("SCLK edge %0d at %0.3f ns, aimed at %0.3f ns", sclk_edge, seen / 1ns, edge_time / 1ns));
+    end
+  endtask
+
+  // Stretch one low phase, so that a rising core edge falls at a given time modulo the period
+  task automatic align_core_clock(input realtime edge_time);
+    realtime period;
+    realtime shift;
+    period = core_period;
+    @(posedge core_clk);
+    shift = edge_time - $realtime;
+    shift = shift - period * $floor(shift / period);
+    core_period = period + 2 * shift;
+    @(negedge core_clk);
+    core_period = period;
+  endtask
+
+  // Leave out four markers, and give the time at which an SCLK edge follows a core edge a number of core cycles after
+  // the chip samples the fourth. The core clock keeps one phase to the line in every such loss, so that the count
+  // crosses into the core in the same cycles each time. At this phase the core's acknowledge of the crossing rises
+  // just after a wide clock edge, so that a core reset in the next cycle can clear it before the wide side sees it
+  task automatic timed_loss(input int cycles, output realtime edge_time);
+    realtime fourth_sampled;
+    miss_markers(fourth_sampled);
+    align_core_clock(fourth_sampled + 1.45ns);
+    edge_time = fourth_sampled + 1.45ns + cycles * core_period + 1ns;
+  endtask
+
+  task automatic timed_read(input int cycles, input int sclk_edge, output logic [31:0] first,
+                            output logic [31:0] second);
+    realtime edge_time;
+    logic [31:0] status;
+    timed_loss(cycles, edge_time);
+    wait_frame_start(edge_time, sclk_edge);
+    read_reg(CNT_LOCK_LOSS, first);
+    check_frame_edge(edge_time, sclk_edge);
+    read_reg(CNT_LOCK_LOSS, second);
+    read_reg(STATUS, status);
+    note($sformatf("CNT_LOCK_LOSS: SCLK edge %0d at core cycle %0d after the fourth missed marker, reads %0d and %0d",
+                   sclk_edge, cycles, first, second));
+    if (first + second != 1 || status[0]) begin
+      error($sformatf("one loss of lock, CNT_LOCK_LOSS reads %0d and %0d, STATUS %08h", first, second, status));
+    end
+    wait_locked(100us, "after a timed read");
+  endtask
+
+  task automatic timed_reset(input int cycles, input logic [3:0] bits, output logic [31:0] value);
+    realtime edge_time;
+    timed_loss(cycles, edge_time);
+    wait_frame_start(edge_time, 40);
+    write_reg(RESET, {28'd0, bits});
+    check_frame_edge(edge_time, 40);
+    #(2us);
+    write_reg(RESET, 32'h0);
+    read_reg(CNT_LOCK_LOSS, value);
+    wait_locked(100us, "after a timed reset");
+  endtask
+
+  // Each cause once, then three times
+  task automatic run_lock_loss_causes();
+    string causes [3] = '{"markers", "codewords", "overrun"};
+
+    // The case loses lock at the fourth missed marker and at the fourth failed codeword, and once more as it ends
+    note("CNT_LOCK_LOSS: the lock case to the end of its stream");
+    stop_case_checks();
+    wait_lock_lost("end of the stream");
+    expect_lock_losses(3, "after the lock case");
+
+    // Onto the far end's superframes
+    start_live_traffic();
+    wait_locked(100us, "far end's superframes");
+    expect_lock_losses(0, "after the lock on the far end's superframes");
+
+    // The first slow core lasts 60 us, and every search under it ends in an overrun in HOLD, which is no loss of lock
+    foreach (causes[index]) begin
+      for (int losses = 1; losses <= 3; losses += 2) begin
+        note($sformatf("CNT_LOCK_LOSS: losses of lock by %s, %0d before a read", causes[index], losses));
+        repeat (losses) begin
+          lose_lock(causes[index], losses == 1 ? 60us : 10us);
+        end
+        expect_lock_losses(losses, $sformatf("after losses of lock by %s", causes[index]));
+        expect_lock_losses(0, $sformatf("read again after losses of lock by %s", causes[index]));
+      end
+    end
+  endtask
+
+  // Losses meeting reads and resets
+  task automatic run_lock_loss_reads();
+    logic [31:0] first;
+    logic [31:0] second;
+    logic [31:0] unused;
+    realtime edge_time;
+    int low;
+    int high;
+    int middle;
+    string reset_names [3] = '{"RESET.core_dp", "RESET.core_dp", "RESET.wide"};
+    logic [3:0] reset_bits [3] = '{4'b1000, 4'b1000, 4'b0010};
+    int reset_cycles [3] = '{-2, 0, -2};
+
+    // Return far end quiet
+    note("CNT_LOCK_LOSS: receive link on the far end's superframes");
+    u_ret.sending = 0;
+    u_ret.clock_on = 0;
+    drive_ret = 0;
+
+    // Receive link
+    start_live_traffic();
+    start_chip(RECEIVE, OE_PIX | OE_RET | OE_I2S, 3'b111);
+    wait_locked(100us, "lock loss reads");
+    expect_lock_losses(0, "after the first lock");
+
+    // The specification puts the count 8 to 12 core cycles after the loss. Search a wider span for the capture cycle
+    // that meets it: a count before that cycle is read at once, a count in it or after it by the next read
+    note("CNT_LOCK_LOSS: reads whose capture cycle meets the loss");
+    low = -1;
+    high = 24;
+    while (high - low > 1) begin
+      middle = (low + high) / 2;
+      timed_read(middle, 8, first, second);
+      if (first == 0) begin
+        low = middle;
+      end else begin
+        high = middle;
+      end
+    end
+    if (low < 0 || high > 23) begin
+      error($sformatf("CNT_LOCK_LOSS: no capture cycle met the loss within %0d core cycles", high));
+    end
+    note($sformatf("CNT_LOCK_LOSS: the count arrives in the capture cycle of SCLK edge 8 at core cycle %0d", low));
+
+    // Subtraction cycle
+    note("CNT_LOCK_LOSS: a read whose subtraction cycle meets the loss, then a cut read and a write");
+    timed_loss(low, edge_time);
+    wait_frame_start(edge_time, 40);
+    read_reg(CNT_LOCK_LOSS, first);
+    check_frame_edge(edge_time, 40);
+    u_spi.transfer(1'b1, CNT_LOCK_LOSS, 32'h0, unused, 30);
+    write_reg(CNT_LOCK_LOSS, 32'h0);
+    read_reg(CNT_LOCK_LOSS, second);
+    if (first != 0 || second != 1) begin
+      error($sformatf("one loss in the subtraction cycle, CNT_LOCK_LOSS reads %0d, then %0d", first, second));
+    end
+    wait_locked(100us, "after the subtraction");
+
+    // A core datapath reset two cycles before the count arrives and in the cycle in which it arrives counts it once.
+    // A wide reset may drop it
+    foreach (reset_cycles[index]) begin
+      note($sformatf("CNT_LOCK_LOSS: %s while the loss crosses into the core", reset_names[index]));
+      timed_reset(low + reset_cycles[index], reset_bits[index], first);
+      if (first > 1 || (first == 0 && reset_bits[index][3])) begin
+        error($sformatf("CNT_LOCK_LOSS reads %0d for a loss met by %s", first, reset_names[index]));
+      end
+    end
+    expect_lock_losses(0, "at the end");
+  endtask
+
+  // Resets while locked
+  task automatic run_lock_loss_resets();
+    string      names [5] = '{"RESET.wide", "RESET.core_dp", "RESET.core_dp", "RESET.core_dp", "CTRL.run at 0"};
+    logic [6:0] addresses [5] = '{RESET, RESET, RESET, RESET, CTRL};
+    logic [3:0] held [5] = '{4'b0010, 4'b1000, 4'b1000, 4'b1000, {1'b0, RECEIVE, RECEIVE, 1'b0}};
+    logic [3:0] released [5] = '{4'b0000, 4'b0000, 4'b0000, 4'b0000, {1'b0, RECEIVE, RECEIVE, 1'b1}};
+    realtime    delays [5] = '{1.1us, 0.3us, 1.5us, 2.8us, 4.1us};
+
+    // rst_n in mid-traffic
+    note("CNT_LOCK_LOSS: rst_n while locked, and a read in the core cycle in which rst_n rises");
+    gpio_dir = 3'b000;
+    rst_n = 1'b0;
+    start_live_traffic();
+    #(300ns);
+    @(posedge core_clk);
+    rst_n = 1'b1;
+    expect_lock_losses(0, "right after rst_n");
+    start_chip(RECEIVE, OE_PIX | OE_RET | OE_I2S, 3'b111);
+    wait_locked(100us, "after rst_n");
+
+    // Each reset in turn
+    foreach (names[index]) begin
+      expect_lock_losses(0, $sformatf("before %s", names[index]));
+      @(u_fiber.live_superframe);
+      #(delays[index]);
+      note($sformatf("CNT_LOCK_LOSS: %s while locked", names[index]));
+      write_reg(addresses[index], {28'd0, held[index]});
+      #(2us);
+      write_reg(addresses[index], {28'd0, released[index]});
+      expect_lock_losses(0, $sformatf("right after %s", names[index]));
+      wait_locked(100us, names[index]);
+    end
+    expect_lock_losses(0, "after the resets");
+  endtask
+
   task automatic finish();
     int total;
     total = errors + u_video_sink.errors + u_video_check.errors + u_i2s_sink.errors + u_fiber.errors + u_ret.errors + u_usb.errors;
@@ -2498,6 +2770,11 @@
       "usb_device": watchdog = 6.5ms;
       default: watchdog = 1ms;
     endcase
+
+    // Losses of lock end three runs
+    if (test == "registers" || test == "lock" || test == "resets_rx") begin
+      watchdog += 800us;
+    end
     $display("%t %s: start, core clock %0.3f ns", $realtime, test, core_period / 1ns);
     case (test)
       "registers": run_registers();
@@ -2515,6 +2792,14 @@
       "usb_device": run_usb_device();
       default: error($sformatf("unknown test %s", test));
     endcase
+
+    // Loss of lock checks
+    case (test)
+      "registers": run_lock_loss_reads();
+      "lock": run_lock_loss_causes();
+      "resets_rx": run_lock_loss_resets();
+      default: ;
+    endcase
     finish();
   end
 
Only in b/tb: fmx_chip_tb.sv.orig
diff -ru a/tb/fmx_tb_fiber_far_end.sv b/tb/fmx_tb_fiber_far_end.sv
--- a/tb/fmx_tb_fiber_far_end.sv
+++ b/tb/fmx_tb_fiber_far_end.sv
@@ -37,6 +37,11 @@
   int          live_entries [8] = '{default: 0};
   bit          live_gpio_step = 0;
 
+  // Faults on request, superframe starts
+  int          live_missed_markers = 0;
+  int          live_failed_codewords = 0;
+  event        live_superframe;
+
   always begin
     if (!clock_on) begin
       wait (clock_on);
@@ -194,7 +199,21 @@
         live_line[340 * (codeword / 4) + 4 * word + codeword % 4] = coded[word];
       end
     end
+
+    // A missed marker costs codeword 0 three symbols, which the decoder corrects. Twelve inverted words leave a
+    // codeword with 36 symbol errors, beyond what it can correct
+    if (live_missed_markers > 0) begin
+      live_line[0] = ~MARKER;
+      live_missed_markers--;
+    end
+    for (int codeword = 1; codeword <= live_failed_codewords && codeword < 8; codeword++) begin
+      for (int word = 8; word < 20; word++) begin
+        live_line[340 * (codeword / 4) + 4 * word + codeword % 4] ^= 24'hFFFFFF;
+      end
+    end
+    live_failed_codewords = 0;
     live_superframes++;
+    -> live_superframe;
   endtask
 
   function automatic logic [23:0] mask(input int codeword, input int word);
