// I2S smoke test

`timescale 1ns / 1ps

module i2s_tb;

  localparam real CORE_NS = 8.474;
  localparam int SUPERFRAME_CYCLES = 802;
  localparam int CODEWORD_CYCLES = 85;

  string       test_name;
  int          errors;

  logic        clk;
  logic        rst_n;
  logic        role;
  logic [7:0]  aud_setpoint;
  logic        src_sck;
  logic        src_ws;
  logic [3:0]  src_sd;
  logic        i2s_sck_o;
  logic        i2s_ws_o;
  logic [3:0]  i2s_sd_o;
  logic        i2s_oe;
  logic [2:0]  aud_frames;
  logic        aud_pop;
  logic [23:0] aud_word;
  logic [23:0] rx_aud_word;
  logic [2:0]  rx_aud_channel;
  logic        rx_aud_valid;
  logic        ram_wr_en;
  logic [7:0]  ram_wr_addr;
  logic [23:0] ram_wr_data;
  logic        ram_rd_en;
  logic [7:0]  ram_rd_addr;
  logic [31:0] ram_rd_data;

  fmx_i2s u_i2s (
    .clk            (clk),
    .rst_n          (rst_n),
    .role           (role),
    .oe_i2s         (1'b1),
    .aud_setpoint   (aud_setpoint),
    .i2s_sck_i      (role ? i2s_sck_o : src_sck),
    .i2s_ws_i       (role ? i2s_ws_o : src_ws),
    .i2s_sd_i       (role ? i2s_sd_o : src_sd),
    .i2s_sck_o      (i2s_sck_o),
    .i2s_ws_o       (i2s_ws_o),
    .i2s_sd_o       (i2s_sd_o),
    .i2s_oe         (i2s_oe),
    .aud_frames     (aud_frames),
    .aud_pop        (aud_pop),
    .aud_word       (aud_word),
    .rx_aud_word    (rx_aud_word),
    .rx_aud_channel (rx_aud_channel),
    .rx_aud_valid   (rx_aud_valid),
    .ram_wr_en      (ram_wr_en),
    .ram_wr_addr    (ram_wr_addr),
    .ram_wr_data    (ram_wr_data),
    .ram_rd_en      (ram_rd_en),
    .ram_rd_addr    (ram_rd_addr),
    .ram_rd_data    (ram_rd_data[23:0])
  );

  fmx_ram_256x32 u_aud_ram (
    .a_clk   (clk),
    .a_rst_n (rst_n),
    .a_en    (ram_wr_en),
    .a_we    (1'b1),
    .a_addr  (ram_wr_addr),
    .a_wdata ({8'b0, ram_wr_data}),
    .a_bm    ('1),
    .a_rdata (),
    .b_clk   (clk),
    .b_rst_n (rst_n),
    .b_en    (ram_rd_en),
    .b_we    (1'b0),
    .b_addr  (ram_rd_addr),
    .b_wdata ('0),
    .b_bm    ('0),
    .b_rdata (ram_rd_data)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #(CORE_NS / 2.0);
      clk = !clk;
    end
  end

  // Sample value of a frame and channel, spread over all 24 bits
  function automatic logic [23:0] sample(input int frame, input int channel);
    logic [31:0] mixed;
    mixed = 32'(frame * 8 + channel + 1) * 32'h9E3779B1;
    return mixed[31:8];
  endfunction

  function automatic int frame_of(input logic [23:0] value, input int channel, input int near);
    for (int f = near - 40; f <= near + 400; f++) begin
      if (f >= 0 && sample(f, channel) == value) begin
        return f;
      end
    end
    return -1;
  endfunction

  // Drive a 48 kHz source and take frames as the multiplexer does

  real         source_bit_ns;
  int          source_frame;
  logic        mux_pause;
  int          frames_checked;
  int          frames_skipped;
  int          last_frame;
  int          word_in_frame;
  int          frame_now;
  int          most_frames_seen;

  initial begin
    src_sck = 1'b0;
    src_ws  = 1'b0;
    src_sd  = '0;
    source_frame = 0;
    source_bit_ns = 1.0e9 / (64.0 * 48000.0 * 1.0007);
    #777;
    forever begin
      for (int position = 0; position < 64; position++) begin
        int          slot_bit;
        logic [23:0] value;
        slot_bit = position % 32;
        #(source_bit_ns / 2.0);
        src_ws <= ((position + 1) % 64) >= 32;
        for (int lane = 0; lane < 4; lane++) begin
          value = sample(source_frame, 2 * lane + position / 32);
          src_sd[lane] <= slot_bit < 24 && value[23 - (slot_bit % 24)];
        end
        src_sck <= 1'b0;
        #(source_bit_ns / 2.0);
        src_sck <= 1'b1;
      end
      source_frame++;
    end
  end

  int          mux_timer;
  int          mux_budget;
  int          mux_codeword_left;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aud_pop           <= 1'b0;
      mux_timer         = 0;
      mux_budget        = 0;
      mux_codeword_left = 0;
      word_in_frame     = 0;
      last_frame        = -1;
    end else if (!role) begin

      // Check the word popped in the last cycle
      if (aud_pop) begin
        if (word_in_frame == 0) begin
          frame_now = frame_of(aud_word, 0, last_frame < 0 ? source_frame : last_frame);
          if (frame_now < 0) begin
            errors++;
            $display("ERROR popped word %h is no channel 0 sample", aud_word);
          end else if (last_frame >= 0 && frame_now != last_frame + 1) begin
            frames_skipped += frame_now - last_frame - 1;
          end
          last_frame = frame_now;
        end else if (aud_word != sample(frame_now, word_in_frame)) begin
          errors++;
          $display("ERROR frame %0d channel %0d: %h, expected %h", frame_now, word_in_frame, aud_word,
                   sample(frame_now, word_in_frame));
        end
        word_in_frame = (word_in_frame + 1) % 8;
        frames_checked += int'(word_in_frame == 0);
      end
      if (aud_frames > most_frames_seen) begin
        most_frames_seen = aud_frames;
      end

      // Plan whole frames at each superframe, three words a codeword
      aud_pop <= 1'b0;
      if (mux_timer % SUPERFRAME_CYCLES == 0 && !mux_pause) begin
        mux_budget = 8 * ((aud_frames > 3) ? 3 : aud_frames);
      end
      if (mux_timer % CODEWORD_CYCLES == 40) begin
        mux_codeword_left = 3;
      end
      if (mux_budget != 0 && mux_codeword_left != 0) begin
        aud_pop <= 1'b1;
        mux_budget--;
        mux_codeword_left--;
      end
      mux_timer++;
    end
  end

  // Deliver frames in superframe bursts and receive the I2S output

  int          remote_frame;
  int          frames_pending;
  int          deliver_frame;
  int          deliver_word;
  int          rx_timer;
  int          rx_budget;
  int          rx_codeword_left;
  real         remote_frame_ns;

  initial begin
    remote_frame = 0;
    remote_frame_ns = 1.0e9 / 48000.0;
    #1000;
    forever begin
      #(remote_frame_ns);
      remote_frame++;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_aud_valid     <= 1'b0;
      rx_aud_word      <= '0;
      rx_aud_channel   <= '0;
      rx_timer         = 0;
      rx_budget        = 0;
      rx_codeword_left = 0;
      deliver_frame    = 0;
      deliver_word     = 0;
    end else if (role) begin
      rx_aud_valid <= 1'b0;
      if (rx_timer % SUPERFRAME_CYCLES == 0) begin
        frames_pending = remote_frame - deliver_frame;
        rx_budget = 8 * ((frames_pending > 3) ? 3 : frames_pending);
      end
      if (rx_timer % CODEWORD_CYCLES == 20) begin
        rx_codeword_left = 3;
      end
      if (rx_budget != 0 && rx_codeword_left != 0) begin
        rx_aud_valid   <= 1'b1;
        rx_aud_word    <= sample(deliver_frame, deliver_word);
        rx_aud_channel <= 3'(deliver_word);
        deliver_word++;
        if (deliver_word == 8) begin
          deliver_word = 0;
          deliver_frame++;
        end
        rx_budget--;
        rx_codeword_left--;
      end
      rx_timer++;
    end
  end

  logic [23:0] rx_shift [4];
  logic [23:0] rx_slot [8];
  int          rx_bit;
  logic        rx_ws_last;
  int          out_frames;
  int          out_locked_frame;
  int          out_muted;
  int          out_errors;
  realtime     sck_first;
  realtime     sck_last;
  int          sck_edges;
  logic        measuring_sck;

  always @(posedge i2s_sck_o) begin
    if (measuring_sck) begin
      if (sck_edges == 0) begin
        sck_first = $realtime;
      end
      sck_last = $realtime;
      sck_edges++;
    end
    if (i2s_ws_o != rx_ws_last) begin
      rx_bit = 0;
      for (int lane = 0; lane < 4; lane++) begin
        if (i2s_ws_o) begin
          rx_slot[2 * lane] = rx_shift[lane];
        end else begin
          rx_slot[2 * lane + 1] = rx_shift[lane];
        end
      end
      if (!i2s_ws_o) begin
        check_output_frame();
      end
    end else if (rx_bit < 24) begin
      for (int lane = 0; lane < 4; lane++) begin
        rx_shift[lane] = {rx_shift[lane][22:0], i2s_sd_o[lane]};
      end
      rx_bit++;
    end
    rx_ws_last = i2s_ws_o;
  end

  // Compare a whole frame once its right samples are in
  task automatic check_output_frame();
    int  frame;
    logic silent;
    silent = 1'b1;
    for (int c = 0; c < 8; c++) begin
      silent &= rx_slot[c] == '0;
    end
    if (silent) begin
      out_muted++;
      if (out_locked_frame >= 0) begin
        out_errors++;
        $display("ERROR muted frame after the output started");
      end
      return;
    end
    if (out_locked_frame < 0) begin
      frame = frame_of(rx_slot[0], 0, 0);
      $display("[%0t] first frame played is frame %0d", $realtime, frame);
    end else begin
      frame = out_locked_frame + 1;
    end
    for (int c = 0; c < 8; c++) begin
      if (frame < 0 || rx_slot[c] != sample(frame, c)) begin
        out_errors++;
        if (out_errors < 5) begin
          $display("ERROR output frame %0d channel %0d: %h", frame, c, rx_slot[c]);
        end
      end
    end
    out_locked_frame = frame;
    out_frames++;
  endtask

  // Run a scenario

  task automatic check(input string what, input logic ok);
    if (!ok) begin
      errors++;
      $display("ERROR %s", what);
    end
  endtask

  task automatic measure_sck(input real duration_ns, output real frequency);
    sck_edges = 0;
    measuring_sck = 1'b1;
    #(duration_ns);
    measuring_sck = 1'b0;
    frequency = 1.0e9 * (sck_edges - 1) / (sck_last - sck_first);
  endtask

  initial begin
    real frequency;
    real expected_frequency;
    errors = 0;
    role = 1'b0;
    mux_pause = 1'b0;
    aud_setpoint = 8'h20;
    out_locked_frame = -1;
    rx_ws_last = 1'b0;
    measuring_sck = 1'b0;
    rst_n = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "tx";
    end
    role = test_name == "rx";
    $timeformat(-6, 1, " us", 0);
    $display("[%0t] test %s", $realtime, test_name);
    #100;
    rst_n = 1'b1;

    if (test_name == "tx") begin
      #3ms;
      $display("  frames checked %0d, skipped %0d, most frames shown %0d", frames_checked, frames_skipped, most_frames_seen);
      check("too few frames", frames_checked > 130);
      check("frames lost", frames_skipped == 0);
    end else if (test_name == "tx_full") begin
      #500us;
      $display("[%0t] multiplexer stops taking audio", $realtime);
      mux_pause = 1'b1;
      #1ms;
      check("frame count does not saturate at 7", aud_frames == 3'd7);
      $display("[%0t] multiplexer resumes", $realtime);
      mux_pause = 1'b0;
      #2ms;
      $display("  frames checked %0d, skipped %0d, most frames shown %0d", frames_checked, frames_skipped, most_frames_seen);
      check("too few frames", frames_checked > 100);
      check("no frames dropped while full", frames_skipped > 0);
    end else if (test_name == "rx") begin
      #2ms;
      measure_sck(1.0e6, frequency);
      expected_frequency = 1.0e9 / CORE_NS * real'(u_i2s.rate) / 33554432.0;
      $display("  bit clock %0.1f Hz, rate step %0d (nominal 873553), fill %0d words",
               frequency, u_i2s.rate, u_i2s.words_buffered);
      check("bit clock off the phase accumulator", frequency / expected_frequency < 1.0002 &&
                                                   frequency / expected_frequency > 0.9998);
      check("bit clock trimmed too far at the setpoint", frequency > 3.072e6 * 0.999 && frequency < 3.072e6 * 1.001);
      $display("[%0t] six extra frames arrive", $realtime);
      remote_frame += 6;
      #2ms;
      measure_sck(1.0e6, frequency);
      $display("  bit clock %0.1f Hz, rate step %0d, fill %0d words", frequency, u_i2s.rate, u_i2s.words_buffered);
      check("bit clock not sped up by a high fill", u_i2s.rate > 24'd873553 + 24'd500 && frequency > 3.072e6 * 1.0004);
      $display("  output frames %0d, muted before start %0d", out_frames, out_muted);
      check("output frames wrong", out_errors == 0 && out_frames > 150);
    end else begin
      check("unknown test", 1'b0);
    end

    if (errors == 0) begin
      $display("TEST %s PASS", test_name);
    end else begin
      $display("TEST %s FAIL (%0d errors)", test_name, errors);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #20ms;
    $display("TEST %s FAIL (watchdog)", test_name);
    $finish;
  end

endmodule
