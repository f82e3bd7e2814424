// Four-lane I2S port

module fmx_i2s (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        role,
  input  logic        oe_i2s,
  input  logic [7:0]  aud_setpoint,
  input  logic        i2s_sck_i,
  input  logic        i2s_ws_i,
  input  logic [3:0]  i2s_sd_i,
  output logic        i2s_sck_o,
  output logic        i2s_ws_o,
  output logic [3:0]  i2s_sd_o,
  output logic        i2s_oe,
  output logic [2:0]  aud_frames,
  input  logic        aud_pop,
  output logic [23:0] aud_word,
  input  logic [23:0] rx_aud_word,
  input  logic [2:0]  rx_aud_channel,
  input  logic        rx_aud_valid,
  output logic        ram_wr_en,
  output logic [7:0]  ram_wr_addr,
  output logic [23:0] ram_wr_data,
  output logic        ram_rd_en,
  output logic [7:0]  ram_rd_addr,
  input  logic [23:0] ram_rd_data
);

  localparam logic [23:0] RATE_NOMINAL = 24'd873553;
  localparam int VISIBLE_DELAY = 5;

  logic [5:0]  pins_sync;
  logic        sck_sync;
  logic        ws_sync;
  logic [3:0]  sd_sync;
  logic        sck_last;
  logic        sck_rise;
  logic [4:0]  bit_count;
  logic        slot_side;
  logic [23:0] lane_shift [4];
  logic        word_done;
  logic        word_side;

  logic        store_busy;
  logic [1:0]  store_lane;
  logic        store_side;
  logic        frame_open;
  logic [2:0]  expect_channel;

  logic [5:0]  wr_frame;
  logic [8:0]  rd_count;
  logic [8:0]  pop_count;
  logic [5:0]  done_frames;
  logic [5:0]  frames_used;
  logic        frame_room;
  logic        write_en;
  logic [7:0]  write_addr;
  logic [23:0] write_word;
  logic        frame_closed;
  logic [VISIBLE_DELAY-1:0] closed_pipe;
  logic [5:0]  frames_ready;

  logic [8:0]  words_buffered;
  logic        prefetch_issue;
  logic        fetch_issue;
  logic        read_issue;
  logic [7:0]  read_addr;
  logic [1:0]  read_pipe;
  logic [1:0]  lane_pipe [3];
  logic [2:0]  credits;
  logic        pop;

  logic [23:0] word_slot [4];
  logic [31:0] slot_padded [4];
  logic [1:0]  slot_wr_idx;
  logic [1:0]  slot_rd_idx;
  logic [2:0]  slot_count;
  logic [1:0]  slot_load;

  logic [23:0] phase;
  logic [23:0] rate;
  logic [19:0] rate_coarse;
  logic        half_tick;
  logic        falling;
  logic [5:0]  bit_pos;
  logic [5:0]  next_pos;
  logic        playing;
  logic        fetch_busy;
  logic [1:0]  fetch_lane;
  logic        fetch_start;
  logic        frame_ready;
  logic [14:0] fill_average;
  logic signed [15:0] average_step;
  logic signed [9:0]  fill_error;

  // Synchronize the pins
  fmx_sync #(.WIDTH(6)) u_pin_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({i2s_sd_i, i2s_ws_i, i2s_sck_i}),
    .q     (pins_sync)
  );

  assign sck_sync = pins_sync[0];
  assign ws_sync  = pins_sync[1];
  assign sd_sync  = pins_sync[5:2];
  assign sck_rise = !role && sck_sync && !sck_last;

  // Shift in 24 bits after each word-select edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sck_last  <= 1'b0;
      bit_count <= 5'd24;
      slot_side <= 1'b0;
      word_done <= 1'b0;
      for (int i = 0; i < 4; i++) begin
        lane_shift[i] <= '0;
      end
    end else begin
      sck_last  <= sck_sync;
      word_done <= 1'b0;

      // Take the bit sampled at a word-select edge as well. In a slot as long as the word it is the LSB.
      if (sck_rise && bit_count != 5'd24) begin
        for (int i = 0; i < 4; i++) begin
          lane_shift[i] <= {lane_shift[i][22:0], sd_sync[i]};
        end
        bit_count <= bit_count + 5'd1;
        word_done <= bit_count == 5'd23;
      end

      // Restart the count for the new side
      if (sck_rise && ws_sync != slot_side) begin
        slot_side <= ws_sync;
        bit_count <= '0;
      end
    end
  end

  // Flip the side of a word that ended on a word-select edge, because the count and side have moved on already
  assign word_side = slot_side ^ (bit_count == 5'd0);

  // Count buffered frames
  assign done_frames = role ? rd_count[8:3] : pop_count[8:3];
  assign frames_used = wr_frame - done_frames;
  assign frame_room  = frames_used != 6'd32;

  // Store the four words of a side, opening a frame on its left side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_busy <= 1'b0;
      store_lane <= '0;
      store_side <= 1'b0;
    end else if (word_done && (!word_side || frame_open)) begin
      store_busy <= 1'b1;
      store_lane <= '0;
      store_side <= word_side;
    end else if (store_busy) begin
      store_lane <= store_lane + 2'd1;
      store_busy <= store_lane != 2'd3;
    end
  end

  // Choose the writer for the role
  always_comb begin
    write_en     = 1'b0;
    write_addr   = {wr_frame[4:0], rx_aud_channel};
    write_word   = rx_aud_word;
    frame_closed = 1'b0;
    if (role) begin
      write_en     = rx_aud_valid && (rx_aud_channel == '0 ? frame_room : frame_open && rx_aud_channel == expect_channel);
      frame_closed = write_en && rx_aud_channel == 3'd7;
    end else if (store_busy) begin
      write_en     = frame_open;
      write_addr   = {wr_frame[4:0], store_lane, store_side};
      write_word   = lane_shift[store_lane];
      frame_closed = frame_open && store_side && store_lane == 2'd3;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open     <= 1'b0;
      expect_channel <= '0;
    end else if (role && rx_aud_valid) begin
      frame_open     <= write_en && !frame_closed;
      expect_channel <= rx_aud_channel + 3'd1;
    end else if (!role && word_done && !word_side) begin
      frame_open <= frame_room;
    end else if (frame_closed) begin
      frame_open <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_wr_en   <= 1'b0;
      ram_wr_addr <= '0;
      ram_wr_data <= '0;
      wr_frame    <= '0;
    end else begin
      ram_wr_en   <= write_en;
      ram_wr_addr <= write_addr;
      ram_wr_data <= write_word;
      if (frame_closed) begin
        wr_frame <= wr_frame + 6'd1;
      end
    end
  end

  // Show a frame to the multiplexer once its first words can be in the prefetch slots.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closed_pipe  <= '0;
      frames_ready <= '0;
    end else begin
      closed_pipe  <= {closed_pipe[VISIBLE_DELAY-2:0], frame_closed && !role};
      frames_ready <= frames_ready + 6'(closed_pipe[VISIBLE_DELAY-1]) - 6'(pop && pop_count[2:0] == '0);
    end
  end

  assign aud_frames = (frames_ready > 6'd7) ? 3'd7 : frames_ready[2:0];

  // Prefetch whole frames for the multiplexer
  assign words_buffered = {wr_frame, 3'b000} - rd_count;
  assign pop            = aud_pop && slot_count != '0;
  assign prefetch_issue = !role && words_buffered != '0 && (credits != 3'd4 || pop);

  // Fetch the four words of the next side for the transmitter
  assign fetch_issue = role && fetch_busy;
  assign read_issue  = prefetch_issue || fetch_issue;
  assign read_addr   = role ? {rd_count[7:3], fetch_lane, rd_count[2]} : rd_count[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_rd_en   <= 1'b0;
      ram_rd_addr <= '0;
      read_pipe   <= '0;
      credits     <= '0;
      pop_count   <= '0;
      for (int i = 0; i < 3; i++) begin
        lane_pipe[i] <= '0;
      end
    end else begin
      ram_rd_en    <= read_issue;
      ram_rd_addr  <= read_addr;
      read_pipe    <= {read_pipe[0], ram_rd_en};
      lane_pipe[0] <= fetch_lane;
      lane_pipe[1] <= lane_pipe[0];
      lane_pipe[2] <= lane_pipe[1];
      credits      <= credits + 3'(prefetch_issue) - 3'(pop);
      if (pop) begin
        pop_count <= pop_count + 9'd1;
      end
    end
  end

  // Fill the word slots, as a queue in transmit or one word a lane in receive
  assign slot_load = role ? lane_pipe[2] : slot_wr_idx;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        word_slot[i] <= '0;
      end
      slot_wr_idx <= '0;
      slot_rd_idx <= '0;
      slot_count  <= '0;
    end else begin
      if (fetch_start && !frame_ready) begin
        for (int i = 0; i < 4; i++) begin
          word_slot[i] <= '0;
        end
      end else if (read_pipe[1]) begin
        word_slot[slot_load] <= ram_rd_data;
      end
      if (read_pipe[1] && !role) begin
        slot_wr_idx <= slot_wr_idx + 2'd1;
      end
      if (pop) begin
        slot_rd_idx <= slot_rd_idx + 2'd1;
      end
      slot_count <= slot_count + 3'(read_pipe[1] && !role) - 3'(pop);
    end
  end

  assign aud_word = word_slot[slot_rd_idx];

  // Pad each word to its 32-bit slot
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      slot_padded[i] = {word_slot[i], 8'b0};
    end
  end

  // Trim the bit clock by the averaged fill
  assign average_step = $signed({1'b0, words_buffered, 6'b0}) - $signed({1'b0, fill_average});
  assign fill_error   = $signed({1'b0, fill_average[14:6]}) - $signed({2'b0, aud_setpoint});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_average <= '0;
      rate_coarse  <= RATE_NOMINAL[23:4];
    end else if (falling && next_pos == '0) begin
      fill_average <= 15'($signed({1'b0, fill_average}) + (average_step >>> 6));
      rate_coarse  <= RATE_NOMINAL[23:4] + 20'(fill_error);
    end
  end

  // The trim moves the rate in steps of 16, so the low bits stay nominal
  assign rate = {rate_coarse, RATE_NOMINAL[3:0]};

  // Step the phase accumulator, two carries a bit clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase     <= '0;
      half_tick <= 1'b0;
      i2s_sck_o <= 1'b0;
    end else if (role) begin
      {half_tick, phase} <= {1'b0, phase} + {1'b0, rate};
      if (half_tick) begin
        i2s_sck_o <= !i2s_sck_o;
      end
    end else begin
      half_tick <= 1'b0;
      i2s_sck_o <= 1'b0;
    end
  end

  assign falling  = half_tick && i2s_sck_o;
  assign next_pos = bit_pos + 6'd1;

  // Send the next bit after each falling edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_pos  <= 6'd63;
      i2s_ws_o <= 1'b0;
      i2s_sd_o <= '0;
    end else if (falling) begin
      bit_pos  <= next_pos;
      i2s_ws_o <= next_pos >= 6'd31 && next_pos != 6'd63;
      for (int i = 0; i < 4; i++) begin
        i2s_sd_o[i] <= slot_padded[i][5'd31 - next_pos[4:0]];
      end
    end
  end

  // Fetch a side once the previous one has sent its last data bit
  assign fetch_start = falling && next_pos[4:0] == 5'd24;
  assign frame_ready = next_pos[5] ? (playing || words_buffered >= {1'b0, aud_setpoint}) && words_buffered >= 9'd8
                                   : playing && rd_count[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      playing    <= 1'b0;
      fetch_busy <= 1'b0;
      fetch_lane <= '0;
      rd_count   <= '0;
    end else if (fetch_start) begin
      playing    <= frame_ready;
      fetch_busy <= frame_ready;
      fetch_lane <= '0;
    end else if (fetch_issue) begin
      fetch_lane <= fetch_lane + 2'd1;
      fetch_busy <= fetch_lane != 2'd3;
      if (fetch_lane == 2'd3) begin
        rd_count <= rd_count + 9'd4;
      end
    end else if (prefetch_issue) begin
      rd_count <= rd_count + 9'd1;
    end
  end

  // Enable the pins in receive
  assign i2s_oe = role && oe_i2s;

endmodule
