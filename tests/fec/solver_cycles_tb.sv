// Solver cycle and correction testbench

`timescale 1ns/1ps

module solver_cycles_tb;

  parameter int GF_MULTS = 8;

  localparam int SLOT           = 85;
  localparam int CODEWORDS      = 16;
  localparam int ENCODED        = 12;
  localparam int WATCHDOG       = 20000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [23:0] enc_in_word = '0;
  logic        enc_in_valid = 1'b0;
  logic        enc_in_first = 1'b0;
  logic        enc_in_sf = 1'b0;
  logic        enc_in_ready;
  logic [23:0] enc_out_word;
  logic        enc_out_valid;
  logic        enc_out_first;
  logic        enc_out_sf;
  logic        enc_out_ready = 1'b1;
  logic [23:0] dec_in_word = '0;
  logic        dec_in_valid = 1'b0;
  logic        dec_in_first = 1'b0;
  logic        dec_in_sf = 1'b0;
  logic [23:0] dec_out_word;
  logic        dec_out_valid;
  logic        dec_out_first;
  logic        dec_out_last;
  logic        dec_out_sf;
  logic        dec_out_fail;
  logic [3:0]  dec_out_nerr;
  logic [3:0]  scan_out;

  always #4.237 clk = ~clk;

  fmx_fec #(
    .GF_MULTS (GF_MULTS)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .enc_enable    (1'b1),
    .dec_enable    (1'b1),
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
    .dec_flush     (1'b0)
  );

  logic [7:0]  generator [17];
  logic [23:0] clean [CODEWORDS][SLOT];
  logic [23:0] noisy [CODEWORDS][SLOT];
  int          error_total [CODEWORDS];
  int          failures = 0;
  longint      cycle = 0;

  // Multiply in GF(2^8) bit by bit
  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] result;
    result = '0;
    for (int k = 7; k >= 0; k--) begin
      result = {result[6:0], 1'b0} ^ (result[7] ? 8'h1D : 8'h00);
      if (b[k]) begin
        result ^= a;
      end
    end
    return result;
  endfunction

  // Expand g(x) from its roots alpha^0..alpha^15
  task automatic build_generator();
    logic [7:0] root;
    root = 8'h01;
    generator[0] = 8'h01;
    for (int k = 1; k < 17; k++) begin
      generator[k] = 8'h00;
    end
    for (int i = 0; i < 16; i++) begin
      for (int k = i + 1; k > 0; k--) begin
        generator[k] = generator[k - 1] ^ gf_mul(generator[k], root);
      end
      generator[0] = gf_mul(generator[0], root);
      root = gf_mul(root, 8'h02);
    end
  endtask

  // Encode random data into clean[index] by long division
  task automatic make_codeword(input int index);
    logic [7:0] symbol [255];
    logic [7:0] parity [16];
    logic [7:0] feedback;
    for (int i = 0; i < 16; i++) begin
      parity[i] = 8'h00;
    end
    for (int n = 0; n < 239; n++) begin
      symbol[n] = 8'($urandom);
      feedback = symbol[n] ^ parity[15];
      for (int i = 15; i > 0; i--) begin
        parity[i] = parity[i - 1] ^ gf_mul(generator[i], feedback);
      end
      parity[0] = gf_mul(generator[0], feedback);
    end
    for (int k = 0; k < 16; k++) begin
      symbol[239 + k] = parity[15 - k];
    end
    for (int w = 0; w < SLOT; w++) begin
      clean[index][w] = {symbol[3 * w], symbol[3 * w + 1], symbol[3 * w + 2]};
    end
  endtask

  // Flip the given number of distinct symbols
  task automatic add_errors(input int index, input int count);
    bit taken [255];
    int position;
    noisy[index] = clean[index];
    error_total[index] = count;
    for (int n = 0; n < 255; n++) begin
      taken[n] = 1'b0;
    end
    for (int e = 0; e < count; e++) begin
      do begin
        position = $urandom_range(254);
      end while (taken[position]);
      taken[position] = 1'b1;
      noisy[index][position / 3][8 * (2 - position % 3) +: 8] ^= 8'($urandom_range(255, 1));
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG) begin
      $display("solver_cycles_tb: watchdog expired at cycle %0d", cycle);
      $display("RESULT FAIL");
      $finish;
    end
  end

  // Measure the solver and the search from their loads
  int solver_start_cycle = -1;
  int solver_cycles_max = 0;
  int search_start_cycle = -1;
  int search_cycles_max = 0;

  always @(posedge clk) begin
    if (dut.u_rsdec.solver_start) begin
      solver_start_cycle <= int'(cycle);
    end else if (solver_start_cycle >= 0 && !dut.u_rsdec.solver_busy) begin
      if (int'(cycle) - solver_start_cycle > solver_cycles_max) begin
        solver_cycles_max <= int'(cycle) - solver_start_cycle;
      end
      solver_start_cycle <= -1;
    end
    if (dut.u_rsdec.search_start) begin
      search_start_cycle <= int'(cycle);
    end else if (search_start_cycle >= 0 && !dut.u_rsdec.chien_busy && !dut.u_rsdec.forney_busy) begin
      if (int'(cycle) - search_start_cycle > search_cycles_max) begin
        search_cycles_max <= int'(cycle) - search_start_cycle;
      end
      search_start_cycle <= -1;
    end
  end

  // Flag a ring read that meets a write of the same word
  int ring_collisions = 0;

  always @(posedge clk) begin
    if (dut.ram_write_enable && dut.ram_read_enable && dut.ram_write_address == dut.ram_read_address) begin
      ring_collisions++;
    end
  end

  // Check every decoded codeword against the data that was sent
  int out_codeword = 0;
  int out_word = 0;
  int last_first_cycle = -1;
  int spacing_max = 0;
  int spacing_min = 1 << 30;
  int corrected_eight = 0;
  int flagged_fail = 0;
  bit measure_spacing = 1'b1;

  always @(posedge clk) begin
    if (rst_n && dec_out_valid) begin
      logic [23:0] expected;
      logic        expect_fail;
      expect_fail = error_total[out_codeword] > 8;
      expected = expect_fail ? noisy[out_codeword][out_word] : clean[out_codeword][out_word];
      if (out_word == 79) begin
        expected[7:0] = 8'h00;
      end
      if (dec_out_first != (out_word == 0) || dec_out_last != (out_word == 79)) begin
        $display("solver_cycles_tb: codeword %0d word %0d has wrong first/last flags", out_codeword, out_word);
        failures++;
      end
      if (dec_out_word !== expected) begin
        $display("solver_cycles_tb: codeword %0d word %0d is %h, expected %h", out_codeword, out_word, dec_out_word, expected);
        failures++;
      end
      if (dec_out_fail != expect_fail || dec_out_nerr != (expect_fail ? 4'd0 : 4'(error_total[out_codeword]))) begin
        $display("solver_cycles_tb: codeword %0d fail %0d nerr %0d, expected fail %0d with %0d errors",
                 out_codeword, dec_out_fail, dec_out_nerr, expect_fail, error_total[out_codeword]);
        failures++;
      end
      if (dec_out_first) begin
        if (last_first_cycle >= 0 && measure_spacing) begin
          if (int'(cycle) - last_first_cycle > spacing_max) spacing_max = int'(cycle) - last_first_cycle;
          if (int'(cycle) - last_first_cycle < spacing_min) spacing_min = int'(cycle) - last_first_cycle;
        end
        last_first_cycle = int'(cycle);
      end
      if (out_word == 79) begin
        if (error_total[out_codeword] == 8 && !dec_out_fail) corrected_eight++;
        if (expect_fail && dec_out_fail) flagged_fail++;
        out_word = 0;
        out_codeword++;
      end else begin
        out_word++;
      end
    end
  end

  // Feed one codeword to the decoder, one word a cycle
  task automatic send_codeword(input int index);
    for (int w = 0; w < SLOT; w++) begin
      @(negedge clk);
      dec_in_valid = 1'b1;
      dec_in_first = (w == 0);
      dec_in_sf    = (w == 0) && (index % 8 == 0);
      dec_in_word  = noisy[index][w];
    end
  endtask

  task automatic stop_input();
    @(negedge clk);
    dec_in_valid = 1'b0;
    dec_in_first = 1'b0;
    dec_in_sf    = 1'b0;
  endtask

  // Run codewords through the encoder with random output stalls
  int encoder_mismatches = 0;
  int encoder_words = 0;

  task automatic check_encoder();
    int in_words;
    in_words = 0;
    while (encoder_words < ENCODED * SLOT) begin
      @(negedge clk);
      enc_out_ready = ($urandom_range(9) != 0);
      enc_in_valid  = (in_words < ENCODED * 80);
      enc_in_first  = (in_words % 80 == 0);
      enc_in_sf     = (in_words == 0);
      enc_in_word   = (in_words % 80 == 79) ? {clean[in_words / 80][79][23:8], 8'($urandom)}
                                            : clean[in_words / 80][in_words % 80];
      #1;
      if (enc_in_valid && enc_in_ready) begin
        in_words++;
      end
      if (enc_out_valid && enc_out_ready) begin
        if (enc_out_word !== clean[encoder_words / SLOT][encoder_words % SLOT] ||
            enc_out_first != (encoder_words % SLOT == 0)) begin
          encoder_mismatches++;
        end
        encoder_words++;
      end
    end
    @(negedge clk);
    enc_in_valid  = 1'b0;
    enc_out_ready = 1'b1;
  endtask

  initial begin
    int eights;
    build_generator();
    for (int c = 0; c < CODEWORDS; c++) begin
      make_codeword(c);
    end

    // Give most codewords eight errors, a few none and a few too many
    for (int c = 0; c < CODEWORDS; c++) begin
      if (c % 8 == 3) begin
        add_errors(c, 12);
      end else if (c % 8 == 6) begin
        add_errors(c, 0);
      end else begin
        add_errors(c, 8);
      end
    end
    // Put eight errors side by side in one codeword
    noisy[1] = clean[1];
    for (int n = 100; n < 108; n++) begin
      noisy[1][n / 3][8 * (2 - n % 3) +: 8] ^= 8'(n);
    end
    eights = 0;
    for (int c = 0; c < CODEWORDS; c++) begin
      if (error_total[c] == 8) eights++;
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    $display("solver_cycles_tb: GF_MULTS %0d, checking the encoder on %0d codewords", GF_MULTS, ENCODED);
    check_encoder();
    $display("solver_cycles_tb: encoder words %0d, mismatches %0d", encoder_words, encoder_mismatches);
    failures += encoder_mismatches;

    $display("solver_cycles_tb: sending %0d codewords back to back, %0d with 8 errors", CODEWORDS, eights);
    for (int c = 0; c < CODEWORDS; c++) begin
      send_codeword(c);
    end
    stop_input();
    wait (out_codeword == CODEWORDS);
    $display("solver_cycles_tb: first-word spacing %0d to %0d cycles", spacing_min, spacing_max);
    if (spacing_max > SLOT || spacing_min < SLOT) begin
      $display("solver_cycles_tb: spacing is not %0d cycles", SLOT);
      failures++;
    end

    $display("solver_cycles_tb: sending them again with 60 idle cycles after every 4");
    measure_spacing = 1'b0;
    out_codeword = 0;
    for (int c = 0; c < CODEWORDS; c++) begin
      send_codeword(c);
      if (c % 4 == 3) begin
        stop_input();
        repeat (59) @(negedge clk);
      end
    end
    wait (out_codeword == CODEWORDS);
    repeat (10) @(negedge clk);

    $display("solver_cycles_tb: codewords with 8 errors corrected %0d of %0d, uncorrectable flagged %0d",
             corrected_eight, 2 * eights, flagged_fail);
    if (corrected_eight != 2 * eights) begin
      failures++;
    end
    $display("solver_cycles_tb: solver cycles %0d, Chien and Forney cycles %0d, slot %0d, ring collisions %0d",
             solver_cycles_max, search_cycles_max, SLOT, ring_collisions);
    failures += ring_collisions;
    if (solver_cycles_max == 0 || solver_cycles_max > SLOT || search_cycles_max == 0 || search_cycles_max > SLOT) begin
      failures++;
    end
    $display("RESULT %s GF_MULTS %0d solver_cycles %0d failures %0d",
             failures == 0 ? "PASS" : "FAIL", GF_MULTS, solver_cycles_max, failures);
    $finish;
  end

endmodule
