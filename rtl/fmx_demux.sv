// Forward-link demultiplexer

module fmx_demux (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        role,
  input  logic [23:0] dec_out_word,
  input  logic        dec_out_valid,
  input  logic        dec_out_first,
  input  logic        dec_out_last,
  input  logic        dec_out_sf,
  input  logic        dec_out_fail,
  input  logic [3:0]  dec_out_nerr,
  input  logic [15:0] dec_out_tail,
  output logic        dec_flush,
  input  logic        rx_restart,
  output logic        lock_confirm,
  output logic        lock_fail,
  output logic [23:0] rx_vid_word,
  output logic        rx_vid_is_run,
  output logic        rx_vid_valid,
  output logic [23:0] rx_aud_word,
  output logic [2:0]  rx_aud_channel,
  output logic        rx_aud_valid,
  output logic [18:0] usb_in_msg,
  output logic        usb_in_valid,
  output logic [2:0]  gpio_remote,
  output logic        gpio_remote_valid,
  output logic        cnt_corrected,
  output logic [3:0]  cnt_corrected_nerr,
  output logic        cnt_uncorrectable,
  output logic        cnt_header_fault
);

  localparam logic [23:0] MARKER = 24'hD29C35;
  localparam logic [22:0] PRBS_SEED = '1;

  // Scrambler mask of each codeword's tail, bits [23:8] of slot 80 k + 79 counted from the superframe start
  function automatic logic [7:0][15:0] tail_masks();
    logic [7:0][15:0] masks;
    logic [22:0]      state;
    logic             bit_out;
    masks = '0;
    state = PRBS_SEED;
    for (int slot = 0; slot < 640; slot++) begin
      for (int i = 23; i >= 0; i--) begin
        bit_out = state[22] ^ state[17];
        state = {state[21:0], bit_out};
        if (slot % 80 == 79 && i >= 8) begin
          masks[slot / 80][i - 8] = bit_out;
        end
      end
    end
    return masks;
  endfunction

  localparam logic [7:0][15:0] TAIL_MASK = tail_masks();

  typedef enum logic [1:0] {
    LOCK_WAIT,
    LOCK_CHECK,
    LOCK_DONE
  } lock_state_t;

  logic        active;

  // Input stage
  logic [23:0] in_word;
  logic        in_valid;
  logic        in_first;
  logic        in_last;
  logic        in_sf;
  logic        in_fail;
  logic [3:0]  in_nerr;
  logic [6:0]  next_word;
  logic [2:0]  last_codeword;
  logic [22:0] prbs_state;
  logic [22:0] prbs_start;
  logic [23:0] prbs_mask;
  logic [6:0]  in_word_index;
  logic [2:0]  in_codeword;
  logic [23:0] in_scramble;
  logic [15:0] in_tail;
  logic        in_tail_ok;

  // Descrambled stage
  logic [23:0] plain;
  logic        plain_valid;
  logic        plain_first;
  logic        plain_last;
  logic        plain_sf;
  logic        plain_fail;
  logic [3:0]  plain_nerr;
  logic [6:0]  plain_word;
  logic [2:0]  plain_codeword;

  // Header and payload counters
  logic        is_header;
  logic        is_tail;
  logic        is_body;
  logic [7:0]  header_total;
  logic        header_valid;
  logic        header_ok;
  logic        marker_ok;
  logic        tail_ok;
  logic [12:0] superframe_count;
  logic [6:0]  left_pix_a;
  logic [6:0]  left_run;
  logic [6:0]  left_pix_b;
  logic [1:0]  left_audio;
  logic        left_aux;
  logic [2:0]  audio_count;
  logic        audio_ok;
  logic        deliver;
  logic [23:0] payload;

  // Lock state
  lock_state_t lock_state;
  logic        superframe_good;
  logic        codeword_good;
  logic [2:0]  fail_streak;

  assign active = role;

  // Register the decoder output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_word <= '0;
      in_valid <= 1'b0;
      in_first <= 1'b0;
      in_last <= 1'b0;
      in_sf <= 1'b0;
      in_fail <= 1'b0;
      in_nerr <= '0;
    end else begin
      in_word <= dec_out_word;
      in_valid <= dec_out_valid & active & ~rx_restart & ~dec_flush;
      in_first <= dec_out_first;
      in_last <= dec_out_last;
      in_sf <= dec_out_sf;
      in_fail <= dec_out_fail;
      in_nerr <= dec_out_nerr;
    end
  end

  // Track word and codeword of the input word
  assign in_word_index = in_first ? 7'd0 : next_word;
  assign in_codeword = !in_first ? last_codeword : (in_sf ? 3'd0 : last_codeword + 3'd1);
  assign prbs_start = (in_first && in_sf) ? PRBS_SEED : prbs_state;

  always_comb begin
    logic [22:0] state;
    logic        bit_out;
    state = prbs_start;
    for (int i = 23; i >= 0; i--) begin
      bit_out = state[22] ^ state[17];
      state = {state[21:0], bit_out};
      prbs_mask[i] = bit_out;
    end
  end

  // Leave the marker as it is
  assign in_scramble = (in_codeword == 3'd0 && in_word_index == 7'd0) ? 24'h000000 : prbs_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_word <= '0;
      last_codeword <= '0;
      prbs_state <= PRBS_SEED;
    end else if (in_valid) begin
      next_word <= in_word_index + 7'd1;
      last_codeword <= in_codeword;
      prbs_state <= prbs_mask[22:0];
    end
  end

  // Check the tail before the codeword's first word is delivered
  // The decoder hands out the corrected tail with word 0, and the scrambler restarts at every superframe, so the
  // tail's mask depends on the codeword index alone.
  assign in_tail = dec_out_tail ^ TAIL_MASK[in_codeword];
  assign in_tail_ok = (in_tail[2:0] == in_codeword) & (in_codeword == 3'd0 || in_tail[15:3] == superframe_count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_ok <= 1'b0;
      superframe_count <= '0;
    end else if (in_valid && in_first) begin
      tail_ok <= in_tail_ok;
      if (in_codeword == 3'd0) begin
        superframe_count <= in_tail[15:3];
      end
    end
  end

  // Descramble
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plain <= '0;
      plain_valid <= 1'b0;
      plain_first <= 1'b0;
      plain_last <= 1'b0;
      plain_sf <= 1'b0;
      plain_fail <= 1'b0;
      plain_nerr <= '0;
      plain_word <= '0;
      plain_codeword <= '0;
    end else begin
      plain <= in_word ^ in_scramble;
      plain_valid <= in_valid & ~rx_restart;
      plain_first <= in_first;
      plain_last <= in_last;
      plain_sf <= in_sf;
      plain_fail <= in_fail;
      plain_nerr <= in_nerr;
      plain_word <= in_word_index;
      plain_codeword <= in_codeword;
    end
  end

  // Check the header and the tail
  assign is_header = plain_word == ((plain_codeword == 3'd0) ? 7'd1 : 7'd0);
  assign is_tail = plain_word == 7'd79;
  assign is_body = ~is_header & ~is_tail & (plain_word != 7'd0 || plain_codeword != 3'd0);

  assign header_total = {1'b0, plain[23:17]} + {1'b0, plain[16:10]} + {1'b0, plain[9:3]} + {6'd0, plain[2:1]}
                        + {7'd0, plain[0]};
  assign header_valid = (header_total <= ((plain_codeword == 3'd0) ? 8'd77 : 8'd78))
                        & (plain_codeword != 3'd0 || plain[0]);

  assign codeword_good = ~plain_fail & header_ok & marker_ok & tail_ok;
  assign deliver = (lock_state == LOCK_DONE) & ~lock_fail & codeword_good;

  // Count the payload sections down
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_ok <= 1'b0;
      marker_ok <= 1'b0;
      left_pix_a <= '0;
      left_run <= '0;
      left_pix_b <= '0;
      left_audio <= '0;
      left_aux <= 1'b0;
      audio_count <= '0;
      audio_ok <= 1'b0;
    end else if (plain_valid) begin
      if (plain_first) begin
        marker_ok <= (plain_codeword != 3'd0) || (plain == MARKER);
      end

      if (is_header) begin
        header_ok <= header_valid & ~plain_fail;
        left_pix_a <= plain[23:17];
        left_run <= plain[16:10];
        left_pix_b <= plain[9:3];
        left_audio <= plain[2:1];
        left_aux <= plain[0];
      end else if (is_body) begin
        if (left_pix_a != 7'd0) begin
          left_pix_a <= left_pix_a - 7'd1;
        end else if (left_run != 7'd0) begin
          left_run <= left_run - 7'd1;
        end else if (left_pix_b != 7'd0) begin
          left_pix_b <= left_pix_b - 7'd1;
        end else if (left_audio != 2'd0) begin
          left_audio <= left_audio - 2'd1;
          audio_count <= audio_count + 3'd1;
        end else begin
          left_aux <= 1'b0;
        end
      end

      // Drop the rest of the superframe's audio after a codeword that is not good, since its channel order is then
      // unknown
      if (plain_first && plain_sf) begin
        audio_count <= '0;
        audio_ok <= 1'b1;
      end else if (plain_last && !codeword_good) begin
        audio_ok <= 1'b0;
      end
    end
  end

  // Route payload words to the streams
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      payload <= '0;
      rx_vid_is_run <= 1'b0;
      rx_vid_valid <= 1'b0;
      rx_aud_channel <= '0;
      rx_aud_valid <= 1'b0;
      usb_in_valid <= 1'b0;
      gpio_remote_valid <= 1'b0;
    end else begin
      rx_vid_valid <= 1'b0;
      rx_aud_valid <= 1'b0;
      usb_in_valid <= 1'b0;
      gpio_remote_valid <= 1'b0;
      payload <= plain;
      rx_aud_channel <= audio_count;
      rx_vid_is_run <= (left_pix_a == 7'd0) & (left_run != 7'd0);

      if (plain_valid && is_body && deliver) begin
        if (left_pix_a != 7'd0 || left_run != 7'd0 || left_pix_b != 7'd0) begin
          rx_vid_valid <= 1'b1;
        end else if (left_audio != 2'd0) begin
          rx_aud_valid <= audio_ok;
        end else if (left_aux) begin
          usb_in_valid <= plain[19];
          gpio_remote_valid <= plain[23];
        end
      end
    end
  end

  assign rx_vid_word = payload;
  assign rx_aud_word = payload;
  assign usb_in_msg = payload[18:0];
  assign gpio_remote = payload[22:20];

  // Confirm lock on a clean superframe and fail on four lost codewords in a row
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_state <= LOCK_WAIT;
      superframe_good <= 1'b0;
      fail_streak <= '0;
      lock_fail <= 1'b0;
      dec_flush <= 1'b0;
    end else begin
      dec_flush <= rx_restart;

      if (rx_restart || !active) begin
        lock_state <= LOCK_WAIT;
        superframe_good <= 1'b0;
        fail_streak <= '0;
        lock_fail <= 1'b0;
      end else if (plain_valid) begin
        if (plain_first) begin
          if (!plain_fail) begin
            fail_streak <= '0;
          end else if (fail_streak == 3'd3) begin
            lock_fail <= 1'b1;
          end else begin
            fail_streak <= fail_streak + 3'd1;
          end
        end

        if (plain_first && plain_sf && lock_state == LOCK_WAIT) begin
          lock_state <= LOCK_CHECK;
        end

        if (plain_first && plain_sf) begin
          superframe_good <= 1'b1;
        end

        if (plain_last) begin
          superframe_good <= superframe_good & codeword_good;
          if (lock_state == LOCK_CHECK && plain_codeword == 3'd7 && superframe_good && codeword_good) begin
            lock_state <= LOCK_DONE;
          end
        end
      end
    end
  end

  // Register the lock level, since it crosses into the wide domain's synchronizer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_confirm <= 1'b0;
    end else begin
      lock_confirm <= (lock_state == LOCK_DONE) & ~lock_fail;
    end
  end

  // Report decoder and header results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cnt_corrected <= 1'b0;
      cnt_corrected_nerr <= '0;
      cnt_uncorrectable <= 1'b0;
      cnt_header_fault <= 1'b0;
    end else begin
      cnt_corrected <= plain_valid & plain_first & ~plain_fail & (plain_nerr != 4'd0);
      cnt_corrected_nerr <= plain_nerr;
      cnt_uncorrectable <= plain_valid & plain_first & plain_fail;
      cnt_header_fault <= plain_valid & plain_last & ~plain_fail & ~(header_ok & marker_ok & tail_ok);
    end
  end

endmodule
