// Fiber far end

module fmx_tb_fiber_far_end (
  output logic        clk_out,
  output logic [23:0] data_out,
  input  logic        clk_in,
  input  logic [23:0] data_in
);

  localparam logic [23:0] MARKER = 24'hD29C35;
  localparam logic [23:0] IDLE = 24'h555555;
  localparam int LINE_DEPTH = 131072;

  string   name = "fiber";
  realtime period = 10ns;
  realtime launch = 2.5ns;

  // Line source for the receive role
  logic [23:0] words [LINE_DEPTH];
  int      word_count = 0;
  int      position = 0;
  bit      playing = 0;
  bit      clock_on = 0;

  // Idle words sent ahead of word gap_position, which then follows as usual
  int      gap_words = 0;
  int      gap_position = -1;

  // A clock turned off while high stays high until it is turned on again
  bit      stop_high = 0;

  initial begin
    clk_out = 1'b0;
    data_out = IDLE;
  end

  // Superframes built here carry the GPIO state and USB messages
  bit          live = 0;
  logic [2:0]  live_gpio = 3'b000;
  logic [18:0] usb_send [$];
  logic [23:0] live_line [680];
  int          live_index = 0;
  int          live_superframes = 0;
  int          live_entries [8] = '{default: 0};
  bit          live_gpio_step = 0;

  // Faults on request, superframe starts
  int          live_missed_markers = 0;
  int          live_failed_codewords = 0;
  event        live_superframe;

  always begin
    while (!clock_on) begin
      @(clock_on);
    end
    #(period / 2.0);
    clk_out = clock_on;
    #(launch);
    if (playing && gap_words > 0 && position == gap_position) begin
      data_out = IDLE;
      gap_words--;
    end else if (playing && live) begin
      if (live_index == 0) begin
        build_superframe();
      end
      data_out = live_line[live_index];
      live_index = live_index == 679 ? 0 : live_index + 1;
      position++;
    end else if (playing && position < word_count) begin
      data_out = words[position];
      position++;
    end else begin
      data_out = IDLE;
    end
    #(period / 2.0 - launch);
    while (stop_high && !clock_on) begin
      @(clock_on);
    end
    clk_out = 1'b0;
  end

  // GF(2^8) tables for the syndromes
  logic [7:0] gf_exp [512];
  int         gf_log [256];
  logic [23:0] scramble_mask [640];

  initial begin
    logic [8:0] value;
    logic [22:0] state;
    logic bit_out;
    value = 9'd1;
    for (int power = 0; power < 255; power++) begin
      gf_exp[power] = value[7:0];
      gf_log[value[7:0]] = power;
      value = value << 1;
      if (value[8]) begin
        value = value ^ 9'h11D;
      end
    end
    for (int power = 255; power < 512; power++) begin
      gf_exp[power] = gf_exp[power - 255];
    end
    gf_log[0] = 0;

    // Superframe scrambling masks, slot 0 first
    state = '1;
    for (int slot = 0; slot < 640; slot++) begin
      scramble_mask[slot] = '0;
      for (int position = 23; position >= 0; position--) begin
        bit_out = state[22] ^ state[17];
        state = {state[21:0], bit_out};
        scramble_mask[slot][position] = bit_out;
      end
    end
  end

  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    if (a == 0 || b == 0) begin
      return 8'h00;
    end
    return gf_exp[gf_log[a] + gf_log[b]];
  endfunction

  // Generator polynomial, lowest order first
  logic [7:0] generator [17];
  bit         generator_ready = 0;

  task automatic make_generator();
    for (int i = 0; i < 17; i++) begin
      generator[i] = i == 0 ? 8'h01 : 8'h00;
    end
    for (int root = 0; root < 16; root++) begin
      for (int i = 16; i >= 0; i--) begin
        generator[i] = gf_mul(generator[i], gf_exp[root]) ^ (i > 0 ? generator[i - 1] : 8'h00);
      end
    end
    generator_ready = 1;
  endtask

  task automatic encode(input logic [23:0] data [80], output logic [23:0] coded [85]);
    logic [7:0] symbols [239];
    logic [7:0] remainder [16];
    logic [7:0] feedback;
    for (int word = 0; word < 80; word++) begin
      if (3 * word < 239) symbols[3 * word] = data[word][23:16];
      if (3 * word + 1 < 239) symbols[3 * word + 1] = data[word][15:8];
      if (3 * word + 2 < 239) symbols[3 * word + 2] = data[word][7:0];
    end
    for (int i = 0; i < 16; i++) begin
      remainder[i] = 8'h00;
    end
    for (int k = 0; k < 239; k++) begin
      feedback = symbols[k] ^ remainder[15];
      for (int i = 15; i > 0; i--) begin
        remainder[i] = remainder[i - 1] ^ gf_mul(feedback, generator[i]);
      end
      remainder[0] = gf_mul(feedback, generator[0]);
    end
    for (int word = 0; word < 79; word++) begin
      coded[word] = data[word];
    end
    coded[79] = {data[79][23:8], remainder[15]};
    for (int word = 80; word < 85; word++) begin
      coded[word] = {remainder[15 - (3 * word - 239)], remainder[15 - (3 * word - 238)],
                     remainder[15 - (3 * word - 237)]};
    end
  endtask

  task automatic build_superframe();
    logic [23:0] plain [80];
    logic [23:0] coded [85];
    int cursor;
    int runs;
    int left;
    if (!generator_ready) begin
      make_generator();
    end
    if (live_gpio_step) begin
      live_gpio = live_gpio + 3'd3;
    end
    for (int codeword = 0; codeword < 8; codeword++) begin
      for (int word = 0; word < 80; word++) begin
        plain[word] = 24'h000000;
      end

      // Blanking runs of up to 64 entries after the header, then the aux word
      cursor = codeword == 0 ? 2 : 1;
      runs = 0;
      left = live_entries[codeword];
      while (left > 0) begin
        plain[cursor] = {16'd0, 2'b00, 6'((left > 64 ? 64 : left) - 1)};
        left -= 64;
        cursor++;
        runs++;
      end
      if (codeword == 0) begin
        plain[0] = MARKER;
        plain[1] = {7'd0, 7'(runs), 7'd0, 2'd0, 1'b1};
        plain[cursor] = {1'b1, live_gpio, 20'h00000};
      end else if (usb_send.size() > 0) begin
        plain[0] = {7'd0, 7'(runs), 7'd0, 2'd0, 1'b1};
        plain[cursor] = {4'b0001, usb_send.pop_front()};
      end else begin
        plain[0] = {7'd0, 7'(runs), 7'd0, 2'd0, 1'b0};
      end
      plain[79] = {live_superframes[12:0], codeword[2:0], 8'h00};
      for (int word = 0; word < 80; word++) begin
        plain[word] = plain[word] ^ mask(codeword, word);
      end
      encode(plain, coded);
      for (int word = 0; word < 85; word++) begin
        live_line[340 * (codeword / 4) + 4 * word + codeword % 4] = coded[word];
      end
    end

    // A missed marker costs codeword 0 three symbols, which the decoder corrects. Twelve inverted words leave a
    // codeword with 36 symbol errors, beyond what it can correct
    if (live_missed_markers > 0) begin
      live_line[0] = ~MARKER;
      live_missed_markers--;
    end
    for (int codeword = 1; codeword <= live_failed_codewords && codeword < 8; codeword++) begin
      for (int word = 8; word < 20; word++) begin
        live_line[340 * (codeword / 4) + 4 * word + codeword % 4] ^= 24'hFFFFFF;
      end
    end
    live_failed_codewords = 0;
    live_superframes++;
    -> live_superframe;
  endtask

  function automatic logic [23:0] mask(input int codeword, input int word);
    int slot;
    slot = 80 * codeword + word;
    if (slot == 0) begin
      return '0;
    end
    if (word == 79) begin
      return {scramble_mask[slot][23:8], 8'h00};
    end
    return scramble_mask[slot];
  endfunction

  // Line checker for the transmit role
  bit          capture = 0;
  bit          allow_resync = 0;
  logic [23:0] frame [680];
  int          frame_fill = 0;
  bit          framed = 0;
  bit          count_known = 0;
  logic [12:0] last_count = '0;
  logic [1:0]  blank_sync = '0;

  int      superframes = 0;
  int      codewords = 0;
  int      errors = 0;
  int      losses = 0;
  int      idle_run = 0;
  int      video_words = 0;
  int      max_video_words = 0;

  logic [26:0] entries [$];
  logic [23:0] audio [$];
  logic [2:0]  gpio_values [$];
  logic [18:0] usb_messages [$];
  event        parsed;

  task automatic report_error(input string text);
    errors++;
    if (errors <= 8) begin
      $display("%t ERROR %s: %s", $realtime, name, text);
    end
  endtask

  task automatic lose_frame(input string text);
    losses++;
    if (allow_resync) begin
      $display("%t %s: %s, hunting again", $realtime, name, text);
    end else begin
      report_error(text);
    end
    framed = 0;
    count_known = 0;
    frame_fill = 0;
    idle_run = 0;
  endtask

  // Check and parse one codeword of the superframe
  task automatic parse_codeword(input int codeword, input logic [23:0] received [85], inout int audio_words);
    logic [7:0]  symbols [255];
    logic [7:0]  syndrome;
    logic [7:0]  root;
    logic [23:0] plain [80];
    logic [23:0] header;
    int          n_pix_a;
    int          n_run;
    int          n_pix_b;
    int          n_aud;
    int          n_aux;
    int          capacity;
    int          cursor;
    int          length;
    bit          bad;

    for (int word = 0; word < 85; word++) begin
      symbols[3 * word] = received[word][23:16];
      symbols[3 * word + 1] = received[word][15:8];
      symbols[3 * word + 2] = received[word][7:0];
    end
    bad = 0;
    for (int j = 0; j < 16; j++) begin
      root = gf_exp[j];
      syndrome = 8'h00;
      for (int i = 0; i < 255; i++) begin
        syndrome = gf_mul(syndrome, root) ^ symbols[i];
      end
      if (syndrome != 0) begin
        bad = 1;
      end
    end
    codewords++;
    if (bad) begin
      report_error($sformatf("superframe %0d codeword %0d has nonzero syndromes", superframes, codeword));
      return;
    end

    // Descramble
    for (int word = 0; word < 80; word++) begin
      plain[word] = received[word] ^ mask(codeword, word);
    end
    if (codeword == 0 && plain[0] != MARKER) begin
      report_error("codeword 0 does not begin with the marker");
    end
    if (plain[79][10:8] != codeword[2:0]) begin
      report_error($sformatf("codeword %0d carries index %0d", codeword, plain[79][10:8]));
    end
    if (codeword == 0) begin
      if (count_known && plain[79][23:11] != last_count + 13'd1) begin
        report_error($sformatf("superframe count %0d follows %0d", plain[79][23:11], last_count));
      end
      last_count = plain[79][23:11];
      count_known = 1;
    end else if (count_known && plain[79][23:11] != last_count) begin
      report_error($sformatf("codeword %0d carries superframe count %0d in %0d", codeword, plain[79][23:11],
                             last_count));
    end

    // Header and payload
    cursor = codeword == 0 ? 1 : 0;
    capacity = codeword == 0 ? 77 : 78;
    header = plain[cursor];
    cursor++;
    n_pix_a = header[23:17];
    n_run = header[16:10];
    n_pix_b = header[9:3];
    n_aud = header[2:1];
    n_aux = header[0];
    if (n_pix_a + n_run + n_pix_b + n_aud + n_aux > capacity || (codeword == 0 && n_aux != 1)) begin
      report_error($sformatf("codeword %0d has invalid header %06h", codeword, header));
      return;
    end
    video_words += n_pix_a + n_run + n_pix_b;
    for (int i = 0; i < n_pix_a; i++) begin
      entries.push_back({1'b1, blank_sync, plain[cursor]});
      cursor++;
    end
    for (int i = 0; i < n_run; i++) begin
      if (plain[cursor][23:8] != 0) begin
        report_error($sformatf("run word %06h has high bits set", plain[cursor]));
      end
      blank_sync = {plain[cursor][7], plain[cursor][6]};
      length = int'(plain[cursor][5:0]) + 1;
      for (int k = 0; k < length; k++) begin
        entries.push_back({1'b0, blank_sync, 24'h000000});
      end
      cursor++;
    end
    for (int i = 0; i < n_pix_b; i++) begin
      entries.push_back({1'b1, blank_sync, plain[cursor]});
      cursor++;
    end
    for (int i = 0; i < n_aud; i++) begin
      audio.push_back(plain[cursor]);
      audio_words++;
      cursor++;
    end
    if (n_aux == 1) begin
      if (codeword == 0 && !plain[cursor][23]) begin
        report_error("codeword 0 aux word without GPIO");
      end
      if (plain[cursor][23]) begin
        gpio_values.push_back(plain[cursor][22:20]);
      end
      if (plain[cursor][19]) begin
        usb_messages.push_back(plain[cursor][18:0]);
      end
      cursor++;
    end
    while (cursor < 79) begin
      if (plain[cursor] != 24'h000000) begin
        report_error($sformatf("codeword %0d idle word %0d is %06h", codeword, cursor, plain[cursor]));
        break;
      end
      cursor++;
    end
  endtask

  task automatic parse_superframe();
    logic [23:0] received [85];
    int audio_words;
    audio_words = 0;
    video_words = 0;
    for (int codeword = 0; codeword < 8; codeword++) begin
      for (int word = 0; word < 85; word++) begin
        received[word] = frame[340 * (codeword / 4) + 4 * word + codeword % 4];
      end
      parse_codeword(codeword, received, audio_words);
    end
    if (audio_words % 8 != 0) begin
      report_error($sformatf("superframe carries %0d audio words", audio_words));
    end
    if (video_words > max_video_words) begin
      max_video_words = video_words;
    end
    superframes++;
    -> parsed;
  endtask

  // Take one line word on the falling edge of the forwarded clock
  always @(negedge clk_in) begin
    if (capture) begin
      if (framed) begin
        if (frame_fill == 680) begin
          frame_fill = 0;
          if (data_in == MARKER) begin
            parse_superframe();
          end else begin
            // A superframe cut short by a reset is dropped unchecked when that is allowed
            if (!allow_resync) begin
              parse_superframe();
            end
            lose_frame($sformatf("no marker after superframe %0d (word %06h)", superframes, data_in));
          end
        end
        if (framed) begin
          frame[frame_fill] = data_in;
          frame_fill++;
          idle_run = data_in == IDLE ? idle_run + 1 : 0;
          if (idle_run >= 8 && allow_resync) begin
            lose_frame($sformatf("idle words inside superframe %0d", superframes));
          end
        end
      end else if (data_in == MARKER) begin
        framed = 1;
        frame[0] = data_in;
        frame_fill = 1;
      end else if (data_in != IDLE) begin
        if (!allow_resync) begin
          report_error($sformatf("word %06h before the first marker", data_in));
        end
      end
    end else begin
      framed = 0;
      frame_fill = 0;
      count_known = 0;
    end
  end

endmodule
