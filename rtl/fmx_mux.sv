// Forward-link multiplexer

module fmx_mux (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        role,
  output logic        vid_plan_req,
  output logic [6:0]  vid_plan_cap,
  input  logic        vid_plan_ack,
  input  logic [6:0]  vid_plan_pix_a,
  input  logic [6:0]  vid_plan_run,
  input  logic [6:0]  vid_plan_pix_b,
  output logic        vid_pop,
  input  logic [23:0] vid_word,
  input  logic [2:0]  aud_frames,
  output logic        aud_pop,
  input  logic [23:0] aud_word,
  input  logic [18:0] usb_out_msg,
  input  logic        usb_out_valid,
  output logic        usb_out_pop,
  input  logic [2:0]  gpio_sample,
  output logic [23:0] enc_in_word,
  output logic        enc_in_valid,
  output logic        enc_in_first,
  output logic        enc_in_sf,
  input  logic        enc_in_ready
);

  localparam logic [23:0] MARKER = 24'hD29C35;
  localparam logic [22:0] PRBS_SEED = '1;

  typedef enum logic [1:0] {
    PLAN_IDLE,
    PLAN_ASK,
    PLAN_WAIT
  } plan_state_t;

  logic        active;

  // Planner state
  plan_state_t plan_state;
  logic [2:0]  plan_codeword;
  logic [4:0]  plan_audio_left;
  logic        plan_ready;
  logic [23:0] plan_header;
  logic [6:0]  plan_video;
  logic [1:0]  plan_audio;
  logic        plan_aux;
  logic [20:0] plan_aux_word;
  logic [1:0]  ask_audio;
  logic [4:0]  ask_audio_left;
  logic        ask_aux;
  logic [6:0]  ask_capacity;
  logic [4:0]  superframe_audio;

  // Word generator state
  logic [2:0]  codeword;
  logic [6:0]  word;
  logic [12:0] superframe_count;
  logic [6:0]  video_left;
  logic [1:0]  audio_left;
  logic        aux_left;
  logic [20:0] aux_word;
  logic [22:0] prbs_state;
  logic [23:0] prbs_mask;

  logic        is_marker;
  logic        is_header;
  logic        is_tail;
  logic        is_video;
  logic        is_audio;
  logic        is_aux;
  logic        advance;
  logic [23:0] payload;
  logic [23:0] scramble;

  // Output queue, head in slot 0
  logic [2:0]  queue_valid;
  logic [25:0] queue_entry [3];
  logic [2:0]  shifted_valid;
  logic [25:0] shifted_entry [3];
  logic        queue_pop;
  logic        queue_room;

  assign active = ~role;

  // Pick audio and aux words for the codeword being planned
  // A superframe takes up to three whole audio frames, decided when its codeword 0 is planned.
  assign superframe_audio = (aud_frames >= 3'd3) ? 5'd24 : {aud_frames[1:0], 3'b000};

  always_comb begin
    logic [4:0] available;
    available = (plan_codeword == 3'd0) ? superframe_audio : plan_audio_left;
    ask_audio = (available >= 5'd3) ? 2'd3 : available[1:0];
    ask_audio_left = available - {3'b000, ask_audio};
    ask_aux = (plan_codeword == 3'd0) | usb_out_valid;
    ask_capacity = ((plan_codeword == 3'd0) ? 7'd77 : 7'd78) - {5'd0, ask_audio} - {6'd0, ask_aux};
  end

  assign usb_out_pop = (plan_state == PLAN_ASK) & usb_out_valid;

  // Plan the next codeword once the current one has taken its video and audio words
  // The plan is requested only after the last pop, because the packer counts its tokens from there.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plan_state <= PLAN_IDLE;
      plan_codeword <= '0;
      plan_audio_left <= '0;
      plan_ready <= 1'b0;
      plan_header <= '0;
      plan_video <= '0;
      plan_audio <= '0;
      plan_aux <= 1'b0;
      plan_aux_word <= '0;
      vid_plan_req <= 1'b0;
      vid_plan_cap <= '0;
    end else begin
      vid_plan_req <= 1'b0;

      case (plan_state)
        PLAN_IDLE: begin
          if (active && !plan_ready && video_left == 7'd0 && audio_left == 2'd0) begin
            plan_state <= PLAN_ASK;
          end
        end

        PLAN_ASK: begin
          plan_audio <= ask_audio;
          plan_audio_left <= ask_audio_left;
          plan_aux <= ask_aux;
          plan_aux_word <= {plan_codeword == 3'd0, usb_out_valid, usb_out_valid ? usb_out_msg : 19'd0};
          vid_plan_cap <= ask_capacity;
          vid_plan_req <= 1'b1;
          plan_state <= PLAN_WAIT;
        end

        default: begin
          if (vid_plan_ack) begin
            plan_header <= {vid_plan_pix_a, vid_plan_run, vid_plan_pix_b, plan_audio, plan_aux};
            plan_video <= vid_plan_pix_a + vid_plan_run + vid_plan_pix_b;
            plan_codeword <= plan_codeword + 3'd1;
            plan_ready <= 1'b1;
            plan_state <= PLAN_IDLE;
          end
        end
      endcase

      if (advance && is_header) begin
        plan_ready <= 1'b0;
      end
    end
  end

  // Classify the word in this slot
  assign is_marker = (codeword == 3'd0) & (word == 7'd0);
  assign is_header = (codeword == 3'd0) ? (word == 7'd1) : (word == 7'd0);
  assign is_tail = (word == 7'd79);
  assign is_video = ~is_marker & ~is_header & ~is_tail & (video_left != 7'd0);
  assign is_audio = ~is_marker & ~is_header & ~is_tail & (video_left == 7'd0) & (audio_left != 2'd0);
  assign is_aux = ~is_marker & ~is_header & ~is_tail & (video_left == 7'd0) & (audio_left == 2'd0) & aux_left;

  assign advance = active & queue_room & (plan_ready | ~is_header);
  assign vid_pop = advance & is_video;
  assign aud_pop = advance & is_audio;

  // Step the scrambler by one word
  always_comb begin
    logic [22:0] state;
    logic        bit_out;
    state = prbs_state;
    for (int i = 23; i >= 0; i--) begin
      bit_out = state[22] ^ state[17];
      state = {state[21:0], bit_out};
      prbs_mask[i] = bit_out;
    end
  end

  // Select and scramble the payload word
  // The GPIO sample is taken when the aux word leaves, since the pin synchronizer is not yet valid when the first
  // codeword is planned after a reset.
  always_comb begin
    if (is_marker) begin
      payload = MARKER;
    end else if (is_header) begin
      payload = plan_header;
    end else if (is_tail) begin
      payload = {superframe_count, codeword, 8'h00};
    end else if (is_video) begin
      payload = vid_word;
    end else if (is_audio) begin
      payload = aud_word;
    end else if (is_aux) begin
      payload = {aux_word[20], aux_word[20] ? gpio_sample : 3'd0, aux_word[19:0]};
    end else begin
      payload = 24'h000000;
    end

    if (is_marker) begin
      scramble = 24'h000000;
    end else if (is_tail) begin
      scramble = {prbs_mask[23:8], 8'h00};
    end else begin
      scramble = prbs_mask;
    end
  end

  // Walk the superframe one slot at a time
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      codeword <= '0;
      word <= '0;
      superframe_count <= '0;
      video_left <= '0;
      audio_left <= '0;
      aux_left <= 1'b0;
      aux_word <= '0;
      prbs_state <= PRBS_SEED;
    end else if (advance) begin
      if (is_tail) begin
        word <= '0;
        codeword <= codeword + 3'd1;
        if (codeword == 3'd7) begin
          superframe_count <= superframe_count + 13'd1;
        end
      end else begin
        word <= word + 7'd1;
      end

      // Restart the sequence at every superframe
      if (is_tail && codeword == 3'd7) begin
        prbs_state <= PRBS_SEED;
      end else begin
        prbs_state <= prbs_mask[22:0];
      end

      if (is_header) begin
        video_left <= plan_video;
        audio_left <= plan_audio;
        aux_left <= plan_aux;
        aux_word <= plan_aux_word;
      end else if (is_video) begin
        video_left <= video_left - 7'd1;
      end else if (is_audio) begin
        audio_left <= audio_left - 2'd1;
      end else if (is_aux) begin
        aux_left <= 1'b0;
      end
    end
  end

  // Queue words for the encoder
  // Three entries let a word be generated on every cycle while the room test uses only registered state.
  assign queue_pop = queue_valid[0] & enc_in_ready;
  assign queue_room = ~queue_valid[1];

  always_comb begin
    if (queue_pop) begin
      shifted_valid = {1'b0, queue_valid[2:1]};
      shifted_entry[0] = queue_entry[1];
      shifted_entry[1] = queue_entry[2];
      shifted_entry[2] = queue_entry[2];
    end else begin
      shifted_valid = queue_valid;
      shifted_entry = queue_entry;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= '0;
      queue_entry[0] <= '0;
      queue_entry[1] <= '0;
      queue_entry[2] <= '0;
    end else begin
      queue_valid <= shifted_valid;
      queue_entry <= shifted_entry;
      if (advance) begin
        if (!shifted_valid[0]) begin
          queue_valid[0] <= 1'b1;
          queue_entry[0] <= {payload ^ scramble, word == 7'd0, is_marker};
        end else if (!shifted_valid[1]) begin
          queue_valid[1] <= 1'b1;
          queue_entry[1] <= {payload ^ scramble, word == 7'd0, is_marker};
        end else begin
          queue_valid[2] <= 1'b1;
          queue_entry[2] <= {payload ^ scramble, word == 7'd0, is_marker};
        end
      end
    end
  end

  assign enc_in_word = queue_entry[0][25:2];
  assign enc_in_first = queue_entry[0][1];
  assign enc_in_sf = queue_entry[0][0];
  assign enc_in_valid = queue_valid[0];

endmodule
