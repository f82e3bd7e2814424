// Return link crossings under a stopped clock

`timescale 1ns / 1ps

module ret_cross_tb;

  localparam real CORE_HALF = 4.237;
  localparam real FAR_HALF = 5.0;

  // Core rising edges fall on odd picoseconds. The return clock starts and restarts an odd number of picoseconds
  // after a core edge, so that no return edge ever meets a core edge.
  localparam real FAR_PHASE = 1.301;
  localparam real RESET_DELAY = 25.3;
  localparam real RESET_LENGTH = 101.7;
  localparam real RUN_ON = 2500.0;

  localparam int FRAME = 28;
  localparam int TARGET = 4;
  localparam int AFTER = 4;
  localparam int SEQUENCES = 64;
  localparam int OFFSET_FIRST = -24;
  localparam int OFFSET_LAST = 8;
  localparam int OFFSETS = OFFSET_LAST - OFFSET_FIRST + 1;
  localparam int RUNS = 5;
  localparam int WINDOW = 3;
  localparam int RESTARTS = 10;

  typedef enum int {
    TRANSMIT_MESSAGES,
    TRANSMIT_EVENTS,
    RECEIVE_MESSAGES
  } role_t;

  typedef enum int {
    ONCE_WITHOUT_RESET,
    NO_THIRD,
    SECOND_IN_WINDOW,
    ONLY_OFFERED,
    NO_LOSS,
    FLOW,
    RULES
  } rule_t;

  // Return clock restart, counted from the core edge that releases the reset (column 0 restarts during the reset)
  function automatic real restart_after(int column);
    case (column)
      0: return -40.001;
      1: return 0.701;
      2: return 3.801;
      3: return 6.901;
      4: return 10.001;
      5: return 13.101;
      6: return 16.201;
      7: return 19.301;
      8: return 22.401;
      default: return 300.001;
    endcase
  endfunction

  // Reset assertion after a return edge, for the runs in which the return clock does not stop
  function automatic real reset_after(int column);
    return 0.402 + column;
  endfunction

  function automatic string role_name(role_t r);
    case (r)
      TRANSMIT_MESSAGES: return "transmit messages";
      TRANSMIT_EVENTS: return "transmit events";
      default: return "receive messages";
    endcase
  endfunction

  function automatic string rule_name(role_t r, rule_t rule);
    string item;
    item = (r == TRANSMIT_EVENTS) ? "event" : "message";
    case (rule)
      ONCE_WITHOUT_RESET: return $sformatf("each %s once without a reset", item);
      NO_THIRD: return (r == TRANSMIT_EVENTS) ? "no event counted twice" : "no third delivery";
      SECOND_IN_WINDOW: return "a second delivery only within three cycles before the stop";
      ONLY_OFFERED: return "no word delivered that was never offered";
      NO_LOSS: return $sformatf("no %s lost but one that the reset discards", item);
      default: return $sformatf("new %ss after the restart", item);
    endcase
  endfunction

  // Clocks
  logic core_clk = 1'b0;
  logic far_clk = 1'b0;
  bit   far_run = 1'b0;

  always #(CORE_HALF) core_clk = ~core_clk;

  // Run the return clock while far_run is set, and stop it low after a whole cycle
  always begin
    wait (far_run);
    far_clk = 1'b1;
    #(FAR_HALF);
    far_clk = 1'b0;
    #(FAR_HALF);
  end

  logic  core_rst_n = 1'b0;
  logic  count_rst_n = 1'b0;
  logic  far_rst_n = 1'b0;
  role_t role = TRANSMIT_MESSAGES;

  // Transmit side, where fmx_ret_rx hands frames and dropped-frame events to the core
  logic [4:0]  tx_timer;
  logic [15:0] tx_sequence = 16'd1;
  logic        tx_valid;
  logic [23:0] tx_data;
  logic        tx_ready;
  logic        tx_out_valid;
  logic [23:0] tx_out_data;
  logic        tx_event;
  logic        tx_pulse;

  always_ff @(posedge far_clk or negedge far_rst_n) begin
    if (!far_rst_n) begin
      tx_timer <= '0;
    end else begin
      tx_timer <= (tx_timer == 5'(FRAME - 1)) ? '0 : tx_timer + 5'd1;
    end
  end

  assign tx_valid = far_rst_n && tx_timer == 5'(FRAME - 1) && role == TRANSMIT_MESSAGES;
  assign tx_event = far_rst_n && tx_timer == 5'(FRAME - 1) && role == TRANSMIT_EVENTS;
  assign tx_data = {1'b1, 7'd0, tx_sequence};

  fmx_mailbox #(
    .WIDTH (24)
  ) u_tx_box (
    .src_clk   (far_clk),
    .src_rst_n (far_rst_n),
    .src_valid (tx_valid),
    .src_data  (tx_data),
    .src_ready (tx_ready),
    .dst_clk   (core_clk),
    .dst_rst_n (core_rst_n),
    .dst_valid (tx_out_valid),
    .dst_data  (tx_out_data),
    .dst_ready (1'b1)
  );

  fmx_event_cross u_tx_fail (
    .src_clk   (far_clk),
    .src_rst_n (far_rst_n),
    .src_event (tx_event),
    .dst_clk   (core_clk),
    .dst_rst_n (count_rst_n),
    .dst_pulse (tx_pulse)
  );

  // Receive side, where the core offers on every cycle and the framer of fmx_ret_tx takes one word a frame
  logic [15:0] rx_sequence = 16'd1;
  logic [22:0] rx_data;
  logic        rx_ready;
  logic        rx_out_valid;
  logic [22:0] rx_out_data;
  logic [4:0]  rx_count;
  logic        box_new;

  assign rx_data = {7'd0, rx_sequence};

  fmx_mailbox #(
    .WIDTH (23)
  ) u_rx_box (
    .src_clk   (core_clk),
    .src_rst_n (core_rst_n),
    .src_valid (role == RECEIVE_MESSAGES),
    .src_data  (rx_data),
    .src_ready (rx_ready),
    .dst_clk   (far_clk),
    .dst_rst_n (far_rst_n),
    .dst_valid (rx_out_valid),
    .dst_data  (rx_out_data),
    .dst_ready (~box_new)
  );

  always_ff @(posedge far_clk or negedge far_rst_n) begin
    if (!far_rst_n) begin
      rx_count <= '0;
      box_new <= 1'b0;
    end else begin
      rx_count <= (rx_count == 5'(FRAME - 1)) ? '0 : rx_count + 5'd1;
      if (rx_count == 5'd25) begin
        box_new <= 1'b0;
      end else if (rx_out_valid) begin
        box_new <= 1'b1;
      end
    end
  end

  // Bookkeeping of one case
  int  far_edges;
  bit  accepted [SEQUENCES];
  bit  accepted_after [SEQUENCES];
  bit  taken [SEQUENCES];
  bit  excused [SEQUENCES];
  int  delivered [SEQUENCES];
  int  last_accepted;
  int  zero_words;
  int  target_edge;
  bit  target_crossed;
  bit  target_before_stop;
  bit  stopped;
  bit  restarted;

  task automatic clear_case();
    far_edges = 0;
    for (int i = 0; i < SEQUENCES; i++) begin
      accepted[i] = 1'b0;
      accepted_after[i] = 1'b0;
      taken[i] = 1'b0;
      excused[i] = 1'b0;
      delivered[i] = 0;
    end
    last_accepted = 0;
    zero_words = 0;
    target_edge = -1;
    target_crossed = 1'b0;
    target_before_stop = 1'b0;
    stopped = 1'b0;
    restarted = 1'b0;
  endtask

  function automatic void accept(int number);
    if (number < SEQUENCES) begin
      accepted[number] = 1'b1;
      accepted_after[number] = restarted;
      last_accepted = number;
      if (number == TARGET && !stopped) begin
        target_before_stop = 1'b1;
      end
    end
  endfunction

  function automatic void crossed(int number);
    if (number < SEQUENCES) begin
      taken[number] = 1'b1;
      if (number == TARGET && !target_crossed) begin
        target_crossed = 1'b1;
        target_edge = far_edges;
      end
    end
  endfunction

  function automatic void deliver(int number);
    if (number < SEQUENCES) begin
      delivered[number]++;
    end
  endfunction

  always @(posedge far_clk) begin
    far_edges++;
  end

  // Count offers and takes on each side
  always @(posedge far_clk) begin
    if (tx_valid && tx_ready) begin
      accept(int'(tx_sequence));
      tx_sequence <= tx_sequence + 16'd1;
    end
    if (far_rst_n && rx_out_valid) begin
      if (rx_out_data == '0) begin
        zero_words++;
      end else begin
        deliver(int'(rx_out_data[15:0]));
      end
    end
  end

  // An event is taken when the request of the crossing rises, and each core pulse counts for the latest one
  int event_number;

  always @(posedge u_tx_fail.request) begin
    if (role == TRANSMIT_EVENTS) begin
      event_number++;
      accept(event_number);
    end
  end

  always @(posedge core_clk) begin
    if (core_rst_n && role == RECEIVE_MESSAGES && rx_ready) begin
      accept(int'(rx_sequence));
      rx_sequence <= rx_sequence + 16'd1;
    end
    if (tx_out_valid) begin
      if (tx_out_data[23]) begin
        deliver(int'(tx_out_data[15:0]));
      end else begin
        zero_words++;
      end
    end
    if (tx_pulse) begin
      deliver(event_number);
    end
  end

  always @(posedge tx_out_valid) begin
    if (role == TRANSMIT_MESSAGES) begin
      crossed(int'(tx_out_data[15:0]));
    end
  end

  always @(posedge tx_pulse) begin
    if (role == TRANSMIT_EVENTS) begin
      crossed(event_number);
    end
  end

  always @(posedge rx_out_valid) begin
    if (role == RECEIVE_MESSAGES) begin
      crossed(int'(rx_out_data[15:0]));
    end
  end

  // Assert the core datapath reset. It discards what the source had not yet handed over when the core is the source,
  // and a word or pulse on its way to the consumer when the core is the destination.
  task automatic core_reset();
    core_rst_n = 1'b0;
    for (int i = 1; i < SEQUENCES; i++) begin
      case (role)
        RECEIVE_MESSAGES: excused[i] |= accepted[i] && !taken[i];
        TRANSMIT_EVENTS: excused[i] |= accepted[i] && delivered[i] == 0;
        default: excused[i] |= accepted[i] && taken[i] && delivered[i] == 0;
      endcase
    end
  endtask

  task automatic start_case(role_t r);
    far_run = 1'b0;
    core_rst_n = 1'b0;
    count_rst_n = 1'b0;
    far_rst_n = 1'b0;
    #(4 * FAR_HALF);
    role = r;
    tx_sequence = 16'd1;
    rx_sequence = 16'd1;
    event_number = 0;
    clear_case();
    @(posedge core_clk);
    #(FAR_PHASE);
    far_run = 1'b1;
    fork
      begin
        repeat (2) @(posedge far_clk);
        far_rst_n <= 1'b1;
      end
      begin
        repeat (2) @(posedge core_clk);
        core_rst_n <= 1'b1;
        count_rst_n <= 1'b1;
      end
    join
  endtask

  // Reset the core datapath after the given return edge while the return clock runs on
  task automatic reset_running(int edge_number, int column);
    wait (far_edges == edge_number);
    #(reset_after(column));
    core_reset();
    #(RESET_LENGTH);
    @(posedge core_clk);
    core_rst_n <= 1'b1;
    restarted = 1'b1;
  endtask

  // Stop the return clock after the given edge, reset the core datapath once or twice and start the clock again
  task automatic stop_and_restart(int stop_edge, int resets, int column);
    wait (far_edges == stop_edge);
    far_run = 1'b0;
    stopped = 1'b1;
    #(RESET_DELAY);
    for (int pulse = 1; pulse <= resets; pulse++) begin
      core_reset();
      if (pulse == resets && column == 0) begin
        #(RESET_LENGTH + restart_after(0));
        restarted = 1'b1;
        far_run = 1'b1;
        #(-restart_after(0));
      end else begin
        #(RESET_LENGTH);
      end
      @(posedge core_clk);
      core_rst_n <= 1'b1;
      if (pulse < resets) begin
        #(RESET_LENGTH);
      end
    end
    if (column != 0) begin
      #(restart_after(column));
      restarted = 1'b1;
      far_run = 1'b1;
    end
  endtask

  // Results by run: the three uses of the crossings with one core datapath reset in a stop, the transmit messages
  // again with two, and the receive messages with one reset while the return clock runs
  int  reference_edge [RUNS];
  int  cases [RUNS][RULES];
  int  failures [RUNS][RULES];
  bit  offset_failed [RUNS][RULES][OFFSETS];
  bit  reference_failed [RUNS][RULES];
  int  passed = 0;
  int  failed = 0;

  function automatic role_t run_role(int run);
    case (run)
      1: return TRANSMIT_EVENTS;
      2, 4: return RECEIVE_MESSAGES;
      default: return TRANSMIT_MESSAGES;
    endcase
  endfunction

  function automatic int run_resets(int run);
    return (run == 3) ? 2 : 1;
  endfunction

  function automatic int run_first_offset(int run);
    return (run_role(run) == RECEIVE_MESSAGES) ? OFFSET_FIRST : -4;
  endfunction

  function automatic bit run_stops(int run);
    return run != 4;
  endfunction

  function automatic string run_name(int run);
    case (run)
      3: return {role_name(run_role(run)), ", two resets"};
      4: return {role_name(run_role(run)), ", clock running"};
      default: return role_name(run_role(run));
    endcase
  endfunction

  function automatic void note(int run, rule_t rule, bit bad, int offset, bit reference);
    cases[run][rule]++;
    if (bad) begin
      failures[run][rule]++;
      if (reference) begin
        reference_failed[run][rule] = 1'b1;
      end else begin
        offset_failed[run][rule][offset - OFFSET_FIRST] = 1'b1;
      end
    end
  endfunction

  // Judge one case and return its table entry: the deliveries of the message that crossed last before the stop, z
  // for a word never offered, d for another message delivered twice, l for a loss and s for no traffic afterwards,
  // with * when a rule fails
  function automatic string judge(int run, int offset, bit reference);
    role_t r;
    string entry;
    int    flowing;
    bit    third;
    bit    twice;
    bit    other_twice;
    bit    second_outside;
    bit    lost;
    bit    bad;

    r = run_role(run);
    flowing = 0;
    third = 1'b0;
    twice = 1'b0;
    other_twice = 1'b0;
    lost = 1'b0;
    for (int i = 1; i < SEQUENCES; i++) begin
      third |= delivered[i] >= 3;
      twice |= delivered[i] >= 2;
      other_twice |= i != TARGET && delivered[i] >= 2;
      lost |= accepted[i] && delivered[i] == 0 && !excused[i] && i != last_accepted;
      if (accepted_after[i] && delivered[i] > 0) begin
        flowing++;
      end
    end

    // Only the transmit core, as the destination of the reset, may take the last message again
    second_outside = other_twice
                     || (delivered[TARGET] >= 2 && (r != TRANSMIT_MESSAGES || !target_before_stop || offset >= WINDOW));

    if (reference) begin
      note(run, ONCE_WITHOUT_RESET, twice, offset, reference);
      bad = twice;
    end else if (r == TRANSMIT_EVENTS) begin
      note(run, NO_THIRD, twice, offset, reference);
      bad = twice;
    end else begin
      note(run, NO_THIRD, third, offset, reference);
      note(run, SECOND_IN_WINDOW, second_outside, offset, reference);
      bad = third || second_outside;
    end
    if (r == RECEIVE_MESSAGES) begin
      note(run, ONLY_OFFERED, zero_words > 0, offset, reference);
      bad |= zero_words > 0;
    end
    note(run, NO_LOSS, lost, offset, reference);
    note(run, FLOW, flowing < AFTER, offset, reference);
    bad |= lost || flowing < AFTER;

    entry = $sformatf("%0d", delivered[TARGET]);
    if (zero_words > 0) begin
      entry = {entry, "z"};
    end
    if (other_twice) begin
      entry = {entry, "d"};
    end
    if (lost) begin
      entry = {entry, "l"};
    end
    if (flowing < AFTER) begin
      entry = {entry, "s"};
    end
    if (bad) begin
      entry = {entry, "*"};
    end
    return entry;
  endfunction

  function automatic string offset_list(int run, rule_t rule);
    string text;
    text = reference_failed[run][rule] ? "reference" : "";
    for (int i = 0; i < OFFSETS; i++) begin
      if (offset_failed[run][rule][i]) begin
        text = {text, (text == "") ? "" : " ", $sformatf("%0d", i + OFFSET_FIRST)};
      end
    end
    return text;
  endfunction

  task automatic sweep(int run);
    role_t r;
    string entry;
    string row;

    // Reference without a stop, which also gives the edge of the crossing
    r = run_role(run);
    $display("ret_cross: %s, reference", run_name(run));
    start_case(r);
    restarted = 1'b1;
    #(RUN_ON + 1200.0);
    entry = judge(run, 0, 1'b1);
    reference_edge[run] = target_edge;
    if (!target_crossed) begin
      $display("ret_cross: %s, number %0d never crossed in the reference", run_name(run), TARGET);
      if (failures[run][FLOW] == 0) begin
        note(run, FLOW, 1'b1, 0, 1'b1);
      end
      return;
    end
    $display("ret_cross: %s, reference crossing of number %0d after return edge %0d, delivered %s", run_name(run),
             TARGET, target_edge, entry);

    if (run_stops(run)) begin
      $display("ret_cross: %s, deliveries of number %0d by return edges from its crossing to the stop (rows) and",
               run_name(run), TARGET);
      $display("ret_cross: by restart in ns after the release of the reset (columns)");
    end else begin
      $display("ret_cross: %s, deliveries of number %0d by return edges from its crossing to the reset (rows) and",
               run_name(run), TARGET);
      $display("ret_cross: by ns from that edge to the reset (columns)");
    end
    row = "  offset";
    for (int column = 0; column < RESTARTS; column++) begin
      if (!run_stops(run)) begin
        row = {row, $sformatf("%10.1f", reset_after(column))};
      end else if (column == 0) begin
        row = {row, "  in reset"};
      end else begin
        row = {row, $sformatf("%10.1f", restart_after(column))};
      end
    end
    $display("%s", row);

    for (int offset = run_first_offset(run); offset <= OFFSET_LAST; offset++) begin
      row = $sformatf("  %6d", offset);
      for (int column = 0; column < RESTARTS; column++) begin
        start_case(r);
        if (run_stops(run)) begin
          stop_and_restart(reference_edge[run] + offset, run_resets(run), column);
        end else begin
          reset_running(reference_edge[run] + offset, column);
        end
        #(RUN_ON);
        entry = judge(run, offset, 1'b0);
        row = {row, $sformatf("%10s", entry)};
      end
      $display("%s", row);
    end
  endtask

  task automatic report(int run, rule_t rule);
    if (cases[run][rule] == 0) begin
      return;
    end
    if (failures[run][rule] == 0) begin
      passed++;
      $display("ret_cross: pass %s: %s (%0d cases)", run_name(run), rule_name(run_role(run), rule), cases[run][rule]);
    end else begin
      failed++;
      $display("ret_cross: FAIL %s: %s (%0d of %0d cases, offsets %s)", run_name(run),
               rule_name(run_role(run), rule), failures[run][rule], cases[run][rule], offset_list(run, rule));
    end
  endtask

  initial begin
    for (int run = 0; run < RUNS; run++) begin
      sweep(run);
    end
    for (int run = 0; run < RUNS; run++) begin
      for (int rule = 0; rule < RULES; rule++) begin
        report(run, rule_t'(rule));
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
