// Wide receiver testbench

`timescale 1ns / 1ps

module wide_rx_tb;

  localparam logic [23:0] MARKER = 24'hD29C35;
  localparam int SUPERFRAME = 680;

  // Rules from the specification
  localparam string COUNTS_ONE = "each loss of lock counts one";
  localparam string NOT_A_LOSS = "a core datapath reset is not a loss of lock";
  localparam string DROPPED = {"a loss is dropped if the search sees the core datapath reset within two wide cycles ",
                               "of it"};
  localparam string OUTLIVED = "a loss that the search sees three or more wide cycles before the reset counts one";
  localparam string CROSSING = "a core datapath reset does not reset a loss that is crossing, so it counts once";
  localparam string STATUS_RULE = {"STATUS.locked reads 0 from the first core cycle of a core datapath reset until ",
                                   "the search locks in a session that began after it"};

  typedef enum {OVERRUN, READER_LEFT, MARKERS, LOCK_FAIL} effect_t;

  // Clocks at 118 MHz and 100 MHz, the core clock started at a chosen phase
  real core_half = 4.237;
  real wide_half = 5.0;
  real core_phase = 2.5;

  logic clk_core = 1'b0;
  logic clk_wide = 1'b0;

  initial begin
    void'($value$plusargs("core_phase=%f", core_phase));
    #(core_phase);
    forever #(core_half) clk_core = ~clk_core;
  end

  always #(wide_half) clk_wide = ~clk_wide;

  // Resets, with rst_count_n on the core reset as in fmx_core
  logic rst_wide_n = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_count_n = 1'b0;

  // Line with a marker every superframe
  // The payload is a sequence that skips the marker's value, so that the search has one candidate alone.
  logic [23:0] fiber_data = '0;
  logic [23:0] payload = 24'h2F1A07;
  int          position = 0;
  int          drop_markers = 0;

  function automatic logic [23:0] next_payload(input logic [23:0] word);
    logic [23:0] next = word * 24'h41C64D + 24'h003039;
    return (next == MARKER) ? 24'h003039 : next;
  endfunction

  always @(posedge clk_wide) begin
    if (position == 0 && drop_markers == 0) begin
      fiber_data <= MARKER;
    end else begin
      fiber_data <= payload;
    end
    if (position == 0 && drop_markers > 0) begin
      drop_markers <= drop_markers - 1;
    end
    payload <= next_payload(payload);
    position <= (position == SUPERFRAME - 1) ? 0 : position + 1;
  end

  // Interleaver stand-in, pulsed by the cases
  logic line_overrun = 1'b0;
  logic line_reader_left = 1'b0;

  // Design under test
  logic lock_confirm;
  logic lock_fail;
  logic line_run;
  logic line_sf;
  logic stat_locked;
  logic cnt_lock_loss;

  fmx_wide_rx dut (
    .clk              (clk_wide),
    .rst_n            (rst_wide_n),
    .role             (1'b1),
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .rst_count_n      (rst_count_n),
    .fiber_data       (fiber_data),
    .line_word        (),
    .line_run         (line_run),
    .line_sf          (line_sf),
    .line_overrun     (line_overrun),
    .line_reader_left (line_reader_left),
    .lock_confirm     (lock_confirm),
    .lock_fail        (lock_fail),
    .stat_locked      (stat_locked),
    .stat_searching   (),
    .cnt_marker_miss  (),
    .cnt_lock_loss    (cnt_lock_loss)
  );

  // Demultiplexer stand-in
  // It confirms at the second superframe start of a line session and drops the confirmation when the session ends
  // or the core datapath resets, as the real one does after its restart. A failure asked for by a case is held
  // until the session ends.
  int session_starts = 0;
  bit fail_request = 1'b0;

  always @(posedge clk_wide or negedge rst_core_n) begin
    if (!rst_core_n) begin
      session_starts <= 0;
    end else if (!line_run) begin
      session_starts <= 0;
    end else if (line_sf && session_starts < 2) begin
      session_starts <= session_starts + 1;
    end
  end

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      lock_confirm <= 1'b0;
      lock_fail <= 1'b0;
    end else begin
      lock_confirm <= (session_starts == 2);
      if (fail_request) begin
        lock_fail <= 1'b1;
      end else if (!line_run) begin
        lock_fail <= 1'b0;
      end
    end
  end

  // Count loss pulses and watch the status through each reset
  int losses = 0;
  bit expect_unlocked = 1'b0;
  int locked_in_reset = 0;

  always @(posedge clk_core) begin
    if (cnt_lock_loss === 1'b1) begin
      losses++;
    end
    if (expect_unlocked && stat_locked !== 1'b0) begin
      locked_in_reset++;
    end
  end

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string label);
    if (condition) begin
      passed++;
      $display("%t wide_rx: pass %s", $realtime, label);
    end else begin
      failed++;
      $display("%t wide_rx: FAIL %s", $realtime, label);
    end
  endtask

  function automatic string pick(input bit condition, input string chosen, input string other);
    return condition ? chosen : other;
  endfunction

  // Wait at most 200 us for STATUS.locked, then let the link run 1 us
  task automatic wait_lock(output bit locked);
    realtime start = $realtime;
    while (stat_locked !== 1'b1 && $realtime - start < 200000.0) begin
      @(posedge clk_core);
    end
    locked = (stat_locked === 1'b1);
    #(1000.0);
  endtask

  // Assert the datapath reset just after a core edge, as its synchronizer does
  // Core edges fall on odd picoseconds for a phase of whole even picoseconds, so the reset 0.2 ns later never meets
  // a wide edge, which stays on even ones.
  task automatic assert_core_reset();
    @(posedge clk_core);
    #(0.2);
    rst_core_n = 1'b0;
    locked_in_reset = 0;
    expect_unlocked = 1'b1;
  endtask

  // Hold the reset, release it, then follow the status until the new session is confirmed and locked
  task automatic end_core_reset(input string label, input int hold_cycles);
    realtime start;
    bit locked;
    repeat (hold_cycles) @(posedge clk_core);
    #(0.2);
    rst_core_n = 1'b1;
    start = $realtime;
    while (lock_confirm !== 1'b1 && $realtime - start < 200000.0) begin
      @(posedge clk_core);
    end
    expect_unlocked = 1'b0;
    wait_lock(locked);
    check(locked && locked_in_reset == 0,
          $sformatf("%s: STATUS.locked at 1 in %0d core cycles before the new session, %s after it (%s)", label,
                    locked_in_reset, pick(locked, "locked", "not locked"), STATUS_RULE));
  endtask

  // Give one cause of a loss while locked
  task automatic true_loss(input effect_t effect);
    case (effect)
      OVERRUN: begin
        @(posedge clk_wide);
        line_overrun <= 1'b1;
        @(posedge clk_wide);
        line_overrun <= 1'b0;
      end
      READER_LEFT: begin
        @(posedge clk_wide);
        line_reader_left <= 1'b1;
        @(posedge clk_wide);
        line_reader_left <= 1'b0;
      end
      MARKERS: begin
        drop_markers = 4;
        @(negedge line_run);
      end
      default: begin
        fail_request = 1'b1;
        @(negedge line_run);
        fail_request = 1'b0;
      end
    endcase
  endtask

  // Wait at most 20 us for STATUS.locked to fall
  task automatic wait_unlock(output bit fell);
    realtime start = $realtime;
    while (stat_locked !== 1'b0 && $realtime - start < 20000.0) begin
      @(posedge clk_core);
    end
    fell = (stat_locked === 1'b0);
  endtask

  // Show an effect to the search at wide edge k and the core datapath reset at edge k + lead
  // The reset asserts asynchronously, so the search's own view of it is core_up falling at once. line_run falls at
  // edge k for every loss, which times the causes that pass through the search's own pipeline.
  task automatic effect_then_reset(input effect_t effect, input int lead, input int hold_cycles, input int expected,
                                   input string what, input string rule);
    int earlier = losses;
    string label = $sformatf("%s, the search sees RESET.core_dp %0d wide cycle%s later", what, lead,
                             pick(lead == 1, "", "s"));
    if (lead == 0) begin
      @(posedge clk_wide);
      if (effect == OVERRUN) begin
        line_overrun <= 1'b1;
      end else begin
        line_reader_left <= 1'b1;
      end
      assert_core_reset();
      @(posedge clk_wide);
      line_overrun <= 1'b0;
      line_reader_left <= 1'b0;
    end else begin
      true_loss(effect);
      repeat (lead - 1) @(posedge clk_wide);
      assert_core_reset();
    end
    end_core_reset(label, hold_cycles);
    check(losses - earlier == expected,
          $sformatf("%s: cnt_lock_loss pulsed %0d times, expected %0d (%s)", label, losses - earlier, expected,
                    rule));
  endtask

  // Give a loss with no reset and count it
  task automatic loss_alone(input effect_t effect, input string what);
    int earlier = losses;
    bit fell;
    bit locked;
    true_loss(effect);
    wait_unlock(fell);
    wait_lock(locked);
    check(losses - earlier == 1, $sformatf("%s: cnt_lock_loss pulsed %0d times, expected 1 (%s)", what,
                                          losses - earlier, COUNTS_ONE));
    check(fell && locked, $sformatf("%s: STATUS.locked %s, then %s", what, pick(fell, "fell", "stayed at 1"),
                                    pick(locked, "locked again", "no lock within 200 us")));
  endtask

  initial begin
    int earlier;
    bit locked;

    $display("%t wide_rx: start, core clock %0.3f ns at %0.3f ns, wide clock %0.3f ns", $realtime, 2.0 * core_half,
             core_phase, 2.0 * wide_half);

    // Leave reset and lock
    repeat (4) @(posedge clk_wide);
    #(1.0);
    rst_wide_n = 1'b1;
    @(posedge clk_core);
    #(0.2);
    rst_count_n = 1'b1;
    rst_core_n = 1'b1;
    wait_lock(locked);
    check(locked, $sformatf("first lock after %0.1f us", $realtime / 1000.0 - 1.0));

    // Case a: losses with no reset
    $display("%t wide_rx: a, losses with no reset", $realtime);
    loss_alone(OVERRUN, "a: line_overrun while locked");
    loss_alone(LOCK_FAIL, "a: rising lock_fail while locked");
    loss_alone(MARKERS, "a: four missed markers in a row");
    earlier = losses;
    drop_markers = 3;
    repeat (4 * SUPERFRAME) @(posedge clk_wide);
    check(losses - earlier == 0 && stat_locked === 1'b1,
          $sformatf("a: three missed markers in a row: cnt_lock_loss pulsed %0d times, STATUS.locked %b, %s (%s)",
                    losses - earlier, stat_locked, "expected 0 and 1",
                    "only the fourth missed marker in a row loses lock"));

    // Case b: the line side sees the reset first
    $display("%t wide_rx: b, core datapath resets that the line side shows first", $realtime);
    for (int lead = 0; lead <= 2; lead++) begin
      effect_then_reset(OVERRUN, lead, 120, 0, "b: line_overrun from the reset", NOT_A_LOSS);
    end
    for (int lead = 0; lead <= 2; lead++) begin
      effect_then_reset(READER_LEFT, lead, 120, 0, "b: line_reader_left from the reset", NOT_A_LOSS);
    end

    // Case c: the two-cycle window and what lies outside it
    $display("%t wide_rx: c, true losses around the reset's window", $realtime);
    for (int lead = 1; lead <= 3; lead++) begin
      effect_then_reset(MARKERS, lead, 120, (lead >= 3) ? 1 : 0, "c: fourth missed marker",
                        (lead >= 3) ? OUTLIVED : DROPPED);
    end
    for (int lead = 1; lead <= 3; lead++) begin
      effect_then_reset(LOCK_FAIL, lead, 120, (lead >= 3) ? 1 : 0, "c: rising lock_fail",
                        (lead >= 3) ? OUTLIVED : DROPPED);
    end
    effect_then_reset(OVERRUN, 3, 120, 1, "c: line_overrun", OUTLIVED);
    effect_then_reset(OVERRUN, 4, 120, 1, "c: line_overrun", CROSSING);
    for (int lead = 1; lead <= 2; lead++) begin
      effect_then_reset(OVERRUN, lead, 1, 0, "c: line_overrun and a one-cycle reset", DROPPED);
    end
    loss_alone(OVERRUN, "c: line_overrun after the resets");

    $display("%t wide_rx: cnt_lock_loss pulsed %0d times in all", $realtime, losses);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Stop a hung run
  initial begin
    #(5.0e6);
    $display("wide_rx: FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
