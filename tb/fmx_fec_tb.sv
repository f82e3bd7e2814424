// Codec partition testbench

`timescale 1ns/1ps

module fmx_fec_tb;

  localparam int DEC_CODEWORDS = 125;
  localparam int ENC_CODEWORDS = 32;
  localparam int WORDS_IN = 80;
  localparam int WORDS_OUT = 85;
  localparam int SLOT_CYCLES = 85;
  localparam int DECODER_LATENCY = 258;
  localparam int DRAIN_CYCLES = 1200;
  localparam int QUIET_CYCLES = 100;
  localparam int ERROR_LIMIT = 10;
  localparam int WATCHDOG_CYCLES = 60000;
  localparam logic [31:0] SEED_GAPS = 32'd20261224;
  localparam logic [31:0] SEED_READY = 32'd20261225;
  localparam logic [31:0] SEED_IDLE = 32'd20261226;

  // Clock and reset
  real period_ns = 8.474;
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic release_pending = 1'b0;

  // Inputs of the partition
  logic        enc_enable = 1'b0;
  logic        dec_enable = 1'b0;
  logic [23:0] enc_in_word = '0;
  logic        enc_in_valid = 1'b0;
  logic        enc_in_first = 1'b0;
  logic        enc_in_sf = 1'b0;
  logic        enc_out_ready = 1'b1;
  logic [23:0] dec_in_word = '0;
  logic        dec_in_valid = 1'b0;
  logic        dec_in_first = 1'b0;
  logic        dec_in_sf = 1'b0;
  logic        dec_flush = 1'b0;

  // Outputs of the partition
  logic [3:0]  scan_out;
  logic        enc_in_ready;
  logic [23:0] enc_out_word;
  logic        enc_out_valid;
  logic        enc_out_first;
  logic        enc_out_sf;
  logic [23:0] dec_out_word;
  logic        dec_out_valid;
  logic        dec_out_first;
  logic        dec_out_last;
  logic        dec_out_sf;
  logic        dec_out_fail;
  logic [3:0]  dec_out_nerr;
  logic [15:0] dec_out_tail;
  int          tails_checked = 0;

  fmx_fec dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .enc_enable    (enc_enable),
    .dec_enable    (dec_enable),
    .scan_in       (4'b0000),
    .scan_out      (scan_out),
    .enc_in_word   (enc_in_word),
    .enc_in_valid  (enc_in_valid),
    .enc_in_first  (enc_in_first),
    .enc_in_sf     (enc_in_sf),
    .enc_in_ready  (enc_in_ready),
    .enc_out_word  (enc_out_word),
    .enc_out_valid (enc_out_valid),
    .enc_out_first (enc_out_first),
    .enc_out_sf    (enc_out_sf),
    .enc_out_ready (enc_out_ready),
    .dec_in_word   (dec_in_word),
    .dec_in_valid  (dec_in_valid),
    .dec_in_first  (dec_in_first),
    .dec_in_sf     (dec_in_sf),
    .dec_out_word  (dec_out_word),
    .dec_out_valid (dec_out_valid),
    .dec_out_first (dec_out_first),
    .dec_out_last  (dec_out_last),
    .dec_out_sf    (dec_out_sf),
    .dec_out_fail  (dec_out_fail),
    .dec_out_nerr  (dec_out_nerr),
    .dec_out_tail  (dec_out_tail),
    .dec_flush     (dec_flush)
  );

  // Cases from the reference model
  logic [23:0] dec_in_mem [DEC_CODEWORDS * WORDS_OUT];
  logic [23:0] dec_out_mem [DEC_CODEWORDS * WORDS_IN];
  logic [7:0]  dec_status_mem [DEC_CODEWORDS];
  logic [23:0] enc_in_mem [ENC_CODEWORDS * WORDS_IN];
  logic [23:0] enc_out_mem [ENC_CODEWORDS * WORDS_OUT];
  logic [7:0]  enc_status_mem [ENC_CODEWORDS];

  // Bench state
  string       test_name;
  int unsigned cycle = 0;
  int          errors = 0;
  logic [31:0] gap_state = SEED_GAPS;
  logic [31:0] ready_state = SEED_READY;
  logic [31:0] idle_state = SEED_IDLE;
  int          ready_mode = 0;
  int          ready_hold = 0;

  int          dec_expected [$];
  longint      dec_sent [$];
  int          dec_current = -1;
  logic        dec_cut_allowed = 1'b0;
  logic        rst_n_sampled = 1'b1;
  int          dec_latency_min = 0;
  int          dec_latency_max = 0;
  int          dec_word = 0;
  int          dec_checked = 0;
  int          dec_failed_seen = 0;
  longint      dec_last_first = -1;
  int          dec_worst_spacing = 0;

  int          enc_expected [$];
  int          enc_expected_words [$];
  int          enc_in_words = WORDS_IN;
  int          enc_word = 0;
  int          enc_checked = 0;
  int          enc_in_case = 0;
  logic        enc_in_fire = 1'b0;
  logic        enc_hold_pending = 1'b0;
  logic [25:0] enc_held = '0;
  logic        enc_rate_window = 1'b0;
  longint      enc_last_first = -1;
  int          enc_worst_spacing = 0;

  function automatic logic [31:0] xorshift(logic [31:0] state);
    logic [31:0] value;
    value = state ^ (state << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  task automatic finish_bench();
    $display("tails checked: %0d codewords", tails_checked);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("fmx_fec_tb: %0d mismatches in test %s", errors, test_name);
    end
    $finish;
  endtask

  task automatic mismatch(string what);
    errors++;
    $display("MISMATCH test=%s cycle=%0d: %s", test_name, cycle, what);
    if (errors >= ERROR_LIMIT) begin
      finish_bench();
    end
  endtask

  // Drive one cycle; a pending reset release happens on this edge
  task automatic tick();
    @(negedge clk);
    if (release_pending) begin
      rst_n = 1'b1;
      release_pending = 1'b0;
    end
  endtask

  task automatic decoder_idle_inputs();
    logic [31:0] noise;
    idle_state = xorshift(idle_state);
    noise = idle_state;
    dec_in_valid = 1'b0;
    dec_in_word = noise[23:0];
    dec_in_first = noise[24];
    dec_in_sf = noise[25];
  endtask

  task automatic encoder_idle_inputs();
    logic [31:0] noise;
    idle_state = xorshift(idle_state);
    noise = idle_state;
    enc_in_valid = 1'b0;
    enc_in_word = noise[23:0];
    enc_in_first = noise[24];
    enc_in_sf = noise[25];
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      tick();
      decoder_idle_inputs();
    end
  endtask

  // Send one codeword, or its first `words` words. A codeword that must not come out is
  // sent with wanted low, and flagged low sends its words without dec_in_first.
  task automatic decoder_send(int index, int words = WORDS_OUT, bit wanted = 1'b1, bit flagged = 1'b1);
    for (int w = 0; w < words; w++) begin
      tick();
      if (!rst_n) begin
        decoder_idle_inputs();
        return;
      end
      if (w == 0 && wanted) begin
        dec_expected.push_back(index);
        dec_sent.push_back(cycle + 1);
      end
      idle_state = xorshift(idle_state);
      dec_in_valid = 1'b1;
      dec_in_word = dec_in_mem[index * WORDS_OUT + w];
      dec_in_first = flagged && (w == 0);

      // Put noise on dec_in_sf after word 0, where the decoder must ignore it
      dec_in_sf = (w == 0) ? dec_status_mem[index][5] : idle_state[7];
    end
  endtask

  task automatic decoder_stream(int first, int count);
    for (int c = 0; c < count; c++) begin
      decoder_send(first + c);
      if (!rst_n) begin
        return;
      end
    end
  endtask

  // Offer encoder input; gap_percent of the cycles without a word stay idle. With
  // cut_words below 80 only the first words of one codeword are offered.
  task automatic encoder_send(int first, int count, int gap_percent, int cut_words = WORDS_IN);
    int word = 0;
    int total = (cut_words < WORDS_IN) ? cut_words : count * WORDS_IN;
    logic [31:0] draw;
    enc_in_words = (cut_words < WORDS_IN) ? cut_words : WORDS_OUT;
    while (1) begin
      tick();
      if (enc_in_fire) begin
        word++;
      end
      if (word == total || !rst_n) begin
        encoder_idle_inputs();
        enc_in_words = WORDS_OUT;
        return;
      end
      gap_state = xorshift(gap_state);
      draw = gap_state;
      if (!(enc_in_valid && !enc_in_fire) && (draw % 100) < gap_percent) begin
        encoder_idle_inputs();
      end else begin
        enc_in_case = first + word / WORDS_IN;
        enc_in_valid = 1'b1;
        enc_in_word = enc_in_mem[first * WORDS_IN + word];
        enc_in_first = (word % WORDS_IN == 0);
        enc_in_sf = (word % WORDS_IN == 0) && enc_status_mem[enc_in_case][5];
      end
    end
  endtask

  task automatic flush_pulse();
    tick();
    decoder_idle_inputs();
    dec_flush = 1'b1;
    tick();
    decoder_idle_inputs();
    dec_flush = 1'b0;
  endtask

  // Assert reset a little after this falling edge; every transfer in flight is lost
  task automatic reset_now(int hold_cycles);
    #(period_ns / 8.0);
    rst_n = 1'b0;
    dec_expected.delete();
    dec_sent.delete();
    dec_cut_allowed = 1'b0;
    enc_expected.delete();
    enc_expected_words.delete();
    dec_current = -1;
    dec_word = 0;
    enc_word = 0;
    enc_hold_pending = 1'b0;
    enc_in_fire = 1'b0;
    dec_last_first = -1;
    enc_last_first = -1;
    decoder_idle_inputs();
    encoder_idle_inputs();
    repeat (hold_cycles) begin
      tick();
    end
  endtask

  task automatic assert_reset(int hold_cycles);
    tick();
    reset_now(hold_cycles);
  endtask

  task automatic reset_after(int cycles, int hold_cycles);
    repeat (cycles) begin
      tick();
    end
    assert_reset(hold_cycles);
  endtask

  // Assert reset in the cycle in which an output shows the marker
  task automatic reset_on_output(string marker, int hold_cycles);
    int waited = 0;
    logic seen;
    while (1) begin
      @(negedge clk);
      if (marker == "decoder sf") begin
        seen = dec_out_valid && dec_out_first && dec_out_sf;
      end else if (marker == "decoder last") begin
        seen = dec_out_valid && dec_out_last;
      end else begin
        seen = enc_out_valid && enc_out_first && enc_out_sf;
      end
      if (seen) begin
        break;
      end
      waited++;
      if (waited > DRAIN_CYCLES) begin
        mismatch($sformatf("%s marker never seen on the outputs", marker));
        return;
      end
    end
    $display("reset asserted at cycle %0d with the %s marker on the outputs", cycle + 1, marker);
    reset_now(hold_cycles);
  endtask

  // Wait until every expected codeword has come out, then for quiet outputs
  task automatic drain(string phase);
    int waited = 0;
    while (dec_expected.size() != 0 || dec_current >= 0 || enc_expected.size() != 0 || enc_word != 0) begin
      tick();
      waited++;
      if (waited > DRAIN_CYCLES) begin
        mismatch($sformatf("%s: %0d decoder and %0d encoder codewords never came out",
                           phase, dec_expected.size() + (dec_current >= 0), enc_expected.size()));
        dec_expected.delete();
        dec_sent.delete();
        enc_expected.delete();
        enc_expected_words.delete();
        dec_current = -1;
        enc_word = 0;
      end
    end
    repeat (QUIET_CYCLES) begin
      tick();
    end
    $display("%s: done at cycle %0d, %0d decoder and %0d encoder codewords checked",
             phase, cycle, dec_checked, enc_checked);
  endtask

  // Check the decoder output
  task automatic check_decoder();
    logic [7:0]  status;
    logic [15:0] tail;
    logic [23:0] expected;
    logic [23:0] mask;
    int          spacing;
    int          latency;
    if (!dec_out_valid) begin
      if (dec_current != -1 || dec_word != 0) begin
        if (dec_cut_allowed) begin
          $display("decoder codeword %0d cut by the flush after %0d words", dec_current, dec_word);
        end else begin
          mismatch($sformatf("decoder output stops after word %0d of codeword %0d", dec_word, dec_current));
        end
        dec_current = -1;
        dec_word = 0;
        dec_cut_allowed = 1'b0;
      end
      return;
    end

    if (dec_word == 0) begin
      if (dec_expected.size() == 0) begin
        mismatch("decoder output with no codeword in flight");
        dec_current = -2;
      end else begin
        dec_current = dec_expected.pop_front();
        latency = int'(longint'(cycle) - dec_sent.pop_front());
        if (latency != DECODER_LATENCY) begin
          mismatch($sformatf("decoder codeword %0d: first word out %0d cycles after its first word in, not %0d",
                             dec_current, latency, DECODER_LATENCY));
        end
        if (dec_latency_min == 0 || latency < dec_latency_min) begin
          dec_latency_min = latency;
        end
        if (latency > dec_latency_max) begin
          dec_latency_max = latency;
        end
      end
      if (dec_last_first >= 0) begin
        spacing = int'(longint'(cycle) - dec_last_first);
        if (spacing > dec_worst_spacing) begin
          dec_worst_spacing = spacing;
        end
      end
      dec_last_first = cycle;
    end

    if (dec_current >= 0) begin
      status = dec_status_mem[dec_current];
      expected = dec_out_mem[dec_current * WORDS_IN + dec_word];
      mask = (dec_word == WORDS_IN - 1) ? 24'hFFFF00 : 24'hFFFFFF;
      if ((dec_out_word & mask) !== (expected & mask)) begin
        mismatch($sformatf("decoder codeword %0d word %0d: expected %06h got %06h (mask %06h)",
                           dec_current, dec_word, expected, dec_out_word, mask));
      end
      if (dec_out_first !== (dec_word == 0) || dec_out_last !== (dec_word == WORDS_IN - 1)) begin
        mismatch($sformatf("decoder codeword %0d word %0d: first %b last %b",
                           dec_current, dec_word, dec_out_first, dec_out_last));
      end
      if (dec_out_sf !== (dec_word == 0 && status[5])) begin
        mismatch($sformatf("decoder codeword %0d word %0d: sf expected %b got %b",
                           dec_current, dec_word, dec_word == 0 && status[5], dec_out_sf));
      end
      // Check the tail, which stands for the whole codeword
      tail = dec_out_mem[dec_current * WORDS_IN + WORDS_IN - 1][23:8];
      if (dec_out_tail !== tail) begin
        mismatch($sformatf("decoder codeword %0d word %0d: tail expected %04h got %04h", dec_current, dec_word, tail,
                           dec_out_tail));
      end else if (dec_word == WORDS_IN - 1) begin
        tails_checked++;
      end
      if (dec_out_fail !== status[4] || dec_out_nerr !== status[3:0]) begin
        mismatch($sformatf("decoder codeword %0d word %0d: expected fail %b nerr %0d, got fail %b nerr %0d",
                           dec_current, dec_word, status[4], status[3:0], dec_out_fail, dec_out_nerr));
      end
    end

    dec_word++;
    if (dec_word == WORDS_IN) begin
      if (dec_current >= 0) begin
        dec_checked++;
        dec_failed_seen += dec_status_mem[dec_current][4];
      end
      dec_current = -1;
      dec_word = 0;
      dec_cut_allowed = 1'b0;
    end
  endtask

  // Check the encoder output and its hold under back-pressure
  task automatic check_encoder();
    int          index;
    int          spacing;
    logic [23:0] expected;
    if (enc_hold_pending && (!enc_out_valid || {enc_out_first, enc_out_sf, enc_out_word} !== enc_held)) begin
      mismatch($sformatf("encoder output changed while enc_out_ready was low: held %07h now valid %b %07h",
                         enc_held, enc_out_valid, {enc_out_first, enc_out_sf, enc_out_word}));
    end
    enc_hold_pending = enc_out_valid && !enc_out_ready;
    enc_held = {enc_out_first, enc_out_sf, enc_out_word};

    if (!(enc_out_valid && enc_out_ready)) begin
      return;
    end
    if (enc_expected.size() == 0) begin
      mismatch("encoder output with no codeword in flight");
      return;
    end

    index = enc_expected[0];
    expected = enc_out_mem[index * WORDS_OUT + enc_word];
    if (enc_out_word !== expected) begin
      mismatch($sformatf("encoder codeword %0d word %0d: expected %06h got %06h",
                         index, enc_word, expected, enc_out_word));
    end
    if (enc_out_first !== (enc_word == 0)) begin
      mismatch($sformatf("encoder codeword %0d word %0d: first %b", index, enc_word, enc_out_first));
    end
    if (enc_out_sf !== (enc_word == 0 && enc_status_mem[index][5])) begin
      mismatch($sformatf("encoder codeword %0d word %0d: sf expected %b got %b",
                         index, enc_word, enc_word == 0 && enc_status_mem[index][5], enc_out_sf));
    end
    if (enc_word == 0) begin
      if (enc_rate_window && enc_last_first >= 0) begin
        spacing = int'(longint'(cycle) - enc_last_first);
        if (spacing > enc_worst_spacing) begin
          enc_worst_spacing = spacing;
        end
      end
      enc_last_first = cycle;
    end

    enc_word++;
    if (enc_word == enc_expected_words[0]) begin
      void'(enc_expected.pop_front());
      void'(enc_expected_words.pop_front());
      enc_word = 0;
      enc_checked++;
    end
  endtask

  // Sample a quarter period after the falling edge, when every input has settled
  initial begin
    forever begin
      @(negedge clk);
      #(period_ns / 4.0);
      cycle++;
      if (!rst_n) begin
        if ({dec_out_valid, dec_out_first, dec_out_last, dec_out_sf} !== 4'b0000 ||
            {enc_out_valid, enc_out_first, enc_out_sf, enc_in_ready} !== 4'b0000) begin
          mismatch($sformatf("in reset: dec_out valid %b first %b last %b sf %b, enc_out valid %b first %b sf %b, enc_in_ready %b",
                             dec_out_valid, dec_out_first, dec_out_last, dec_out_sf,
                             enc_out_valid, enc_out_first, enc_out_sf, enc_in_ready));
        end
        enc_in_fire = 1'b0;
      end else begin
        if (!rst_n_sampled && enc_in_ready !== 1'b0) begin
          mismatch("enc_in_ready high in the first cycle after reset");
        end
        check_decoder();
        check_encoder();

        // Drop what a flush drops; a codeword already coming out may finish or stop
        if (dec_flush) begin
          dec_expected.delete();
          dec_sent.delete();
          dec_cut_allowed = (dec_current != -1 || dec_word != 0);
        end
        enc_in_fire = enc_in_valid && enc_in_ready;
        if (enc_in_fire && enc_in_first) begin
          enc_expected.push_back(enc_in_case);
          enc_expected_words.push_back(enc_in_words);
        end
      end
      rst_n_sampled = rst_n;
    end
  end

  // Drive enc_out_ready: always, random, or in long bursts
  initial begin
    logic [31:0] draw;
    forever begin
      @(negedge clk);
      ready_state = xorshift(ready_state);
      draw = ready_state;
      case (ready_mode)
        1: enc_out_ready = (draw % 100) >= 30;
        2: begin
          if (ready_hold == 0) begin
            enc_out_ready = !enc_out_ready;
            ready_hold = enc_out_ready ? 20 + int'(draw % 180) : 10 + int'(draw % 90);
          end else begin
            ready_hold--;
          end
        end
        default: enc_out_ready = 1'b1;
      endcase
    end
  end

  // Runs
  task automatic run_workload();
    dec_enable = 1'b1;
    assert_reset(4);
    release_pending = 1'b1;
    decoder_stream(0, DEC_CODEWORDS);
    idle(1);
    drain("workload");
    $display("FIGURE cycles_per_codeword %0d", dec_worst_spacing);
    if (dec_checked != DEC_CODEWORDS) begin
      mismatch($sformatf("workload: %0d of %0d codewords checked", dec_checked, DEC_CODEWORDS));
    end
    if (dec_worst_spacing > SLOT_CYCLES) begin
      mismatch($sformatf("workload: %0d cycles between output codewords, more than %0d",
                         dec_worst_spacing, SLOT_CYCLES));
    end
    $display("workload: %0d uncorrectable codewords flagged, latency %0d to %0d cycles from first word in to first word out",
             dec_failed_seen, dec_latency_min, dec_latency_max);
  endtask

  task automatic run_encoder();
    enc_enable = 1'b1;
    assert_reset(4);

    $display("encoder: continuous input, output always ready");
    enc_rate_window = 1'b1;
    release_pending = 1'b1;
    encoder_send(0, 8, 0);
    drain("encoder continuous");
    enc_rate_window = 1'b0;
    $display("encoder: %0d cycles per codeword at full rate", enc_worst_spacing);
    if (enc_worst_spacing > SLOT_CYCLES) begin
      mismatch($sformatf("encoder: %0d cycles per codeword, more than %0d", enc_worst_spacing, SLOT_CYCLES));
    end

    $display("encoder: input gaps and random back-pressure");
    ready_mode = 1;
    encoder_send(8, 12, 30);
    drain("encoder random");

    $display("encoder: long back-pressure bursts");
    ready_mode = 2;
    encoder_send(20, 12, 0);
    ready_mode = 0;
    drain("encoder bursts");

    $display("encoder: codewords cut short by the next first word");
    encoder_send(0, 1, 0, 40);
    encoder_send(1, 1, 0);
    ready_mode = 1;
    encoder_send(2, 1, 20, 1);
    encoder_send(3, 1, 20);
    ready_mode = 0;
    encoder_send(4, 1, 0, WORDS_IN - 1);
    encoder_send(5, 1, 0);
    drain("encoder cut");

    if (enc_checked != ENC_CODEWORDS + 6) begin
      mismatch($sformatf("encoder: %0d of %0d codewords checked", enc_checked, ENC_CODEWORDS + 6));
    end
  endtask

  task automatic run_gaps();
    int next = 0;
    int flush_delays[5] = '{0, 1, 3, 100, 180};
    logic [31:0] draw;
    dec_enable = 1'b1;
    assert_reset(4);
    release_pending = 1'b1;

    $display("gaps: blocks of 4 codewords and 61 idle cycles");
    repeat (3) begin
      decoder_stream(next, 4);
      next += 4;
      idle(61);
    end

    $display("gaps: short random gaps between codewords");
    repeat (8) begin
      decoder_send(next);
      next++;
      gap_state = xorshift(gap_state);
      draw = gap_state;
      idle(1 + int'(draw % 7));
    end
    drain("gaps");

    $display("gaps: flush 0 to 180 cycles after a whole codeword");
    foreach (flush_delays[i]) begin
      decoder_send(next);
      next++;
      idle(flush_delays[i]);
      flush_pulse();
      idle(350);
    end

    $display("gaps: flush inside a codeword");
    decoder_send(next, 40);
    next++;
    flush_pulse();
    idle(5);
    decoder_stream(next, 4);
    next += 4;
    idle(1);
    drain("flush inside");

    $display("gaps: flush with one codeword decoding and one arriving");
    decoder_send(5);
    decoder_send(next, 10);
    next++;
    flush_pulse();
    idle(8);
    decoder_stream(next, 4);
    next += 4;
    idle(61);
    decoder_stream(next, 4);
    next += 4;
    idle(1);
    drain("flush in flight");

    $display("gaps: flush with nothing in flight");
    flush_pulse();
    decoder_stream(next, 2);
    next += 2;
    idle(1);
    drain("flush idle");
  endtask

  task automatic run_reset();
    dec_enable = 1'b1;
    assert_reset(4);

    $display("reset: decoder reset during input and output");
    release_pending = 1'b1;
    fork
      decoder_stream(0, 6);
      reset_after(5 * WORDS_OUT + 40, 6);
    join
    release_pending = 1'b1;
    decoder_stream(6, 6);
    idle(1);
    drain("reset decoder input");

    $display("reset: decoder reset during output only");
    decoder_stream(12, 3);
    idle(30);
    assert_reset(3);
    release_pending = 1'b1;
    decoder_stream(15, 4);
    idle(1);
    drain("reset decoder output");

    $display("reset: decoder reset as word 0 of a superframe leaves");
    decoder_stream(24, 2);
    idle(1);
    reset_on_output("decoder sf", 3);
    release_pending = 1'b1;
    decoder_stream(26, 2);
    idle(1);
    drain("reset decoder first word");

    $display("reset: decoder reset as word 79 leaves");
    decoder_send(28);
    idle(1);
    reset_on_output("decoder last", 3);
    release_pending = 1'b1;
    decoder_stream(29, 2);
    idle(1);
    drain("reset decoder last word");

    $display("reset: encoder reset in mid-traffic");
    assert_reset(2);
    dec_enable = 1'b0;
    enc_enable = 1'b1;
    idle(2);
    release_pending = 1'b1;
    fork
      encoder_send(0, 4, 0);
      reset_after(3 * WORDS_OUT + 30, 5);
    join
    ready_mode = 1;
    release_pending = 1'b1;
    encoder_send(4, 4, 10);
    ready_mode = 0;
    drain("reset encoder");

    $display("reset: encoder reset as word 0 of a superframe leaves");
    fork
      encoder_send(8, 2, 0);
      reset_on_output("encoder sf", 4);
    join
    release_pending = 1'b1;
    encoder_send(10, 2, 0);
    drain("reset encoder first word");
  endtask

  task automatic run_framing();
    dec_enable = 1'b1;
    assert_reset(4);
    release_pending = 1'b1;

    $display("framing: a codeword that lost its first flag");
    decoder_send(30, WORDS_OUT, 1'b0, 1'b0);
    decoder_stream(31, 2);
    idle(1);
    drain("framing unflagged");

    $display("framing: a codeword cut after 84 words by the next first word");
    decoder_send(33, WORDS_OUT - 1, 1'b0);
    decoder_stream(34, 2);
    idle(1);
    drain("framing cut");

    $display("framing: words keep coming after a flush inside a codeword");
    decoder_send(36, 30, 1'b0);
    flush_pulse();
    decoder_send(37, WORDS_OUT - 30, 1'b0, 1'b0);
    decoder_stream(38, 2);
    idle(1);
    drain("framing flush");

    $display("framing: stray words between codewords");
    decoder_send(40);
    decoder_send(41, 20, 1'b0, 1'b0);
    decoder_send(42);
    idle(3);
    decoder_send(43, 1, 1'b0, 1'b0);
    decoder_stream(44, 2);
    idle(1);
    drain("framing stray");
  endtask

  // Watchdog
  initial begin
    @(posedge clk);
    #(period_ns * WATCHDOG_CYCLES);
    mismatch($sformatf("watchdog: run still busy after %0d cycles", WATCHDOG_CYCLES));
    finish_bench();
  end

  // Clock
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("clock period %0.3f ns", period_ns);
    end
    #(period_ns / 2.0);
    forever begin
      clk = ~clk;
      #(period_ns / 2.0);
    end
  end

  initial begin
    $readmemh("tests/cases/fec_dec_in.hex", dec_in_mem);
    $readmemh("tests/cases/fec_dec_out.hex", dec_out_mem);
    $readmemh("tests/cases/fec_dec_status.hex", dec_status_mem);
    $readmemh("tests/cases/fec_enc_in.hex", enc_in_mem);
    $readmemh("tests/cases/fec_enc_out.hex", enc_out_mem);
    $readmemh("tests/cases/fec_enc_status.hex", enc_status_mem);
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    $display("test %s", test_name);

    if (test_name == "workload") begin
      run_workload();
    end else if (test_name == "encoder") begin
      run_encoder();
    end else if (test_name == "gaps") begin
      run_gaps();
    end else if (test_name == "reset") begin
      run_reset();
    end else if (test_name == "framing") begin
      run_framing();
    end else begin
      mismatch($sformatf("unknown test %s", test_name));
    end
    finish_bench();
  end

endmodule
