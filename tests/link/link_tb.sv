// Link loopback test

`timescale 1ns / 1ps

module link_tb;

  localparam logic [23:0] MARKER = 24'hD29C35;
  localparam logic [23:0] IDLE_LINE = 24'h555555;

  // Clocks
  real core_tx_half = 4.237;
  real core_rx_half = 4.241;
  real line_tx_half = 5.0;
  real line_rx_half = 5.0007;
  real forward_delay = 2.5;

  logic clk_core_tx = 1'b0;
  logic clk_core_rx = 1'b0;
  logic clk_line_tx = 1'b0;
  logic clk_line_rx = 1'b0;
  logic clk_wide_rx;
  logic clk_ret_tx;

  initial begin
    void'($value$plusargs("core_tx_half=%f", core_tx_half));
    void'($value$plusargs("core_rx_half=%f", core_rx_half));
  end

  always #(core_tx_half) clk_core_tx = ~clk_core_tx;
  always #(core_rx_half) clk_core_rx = ~clk_core_rx;
  always #(line_tx_half) clk_line_tx = ~clk_line_tx;
  always #(line_rx_half) clk_line_rx = ~clk_line_rx;

  // Forwarded clocks arrive late at the far end
  always @(clk_line_tx) clk_wide_rx <= #(forward_delay) clk_line_tx;
  always @(clk_line_rx) clk_ret_tx <= #(forward_delay) clk_line_rx;

  // Reset each domain on its own request
  logic rst_pad_n = 1'b0;
  logic hold_tx_dp = 1'b0;
  logic hold_tx_wide = 1'b0;
  logic hold_tx_ret = 1'b0;
  logic hold_rx_dp = 1'b0;
  logic hold_rx_wide = 1'b0;
  logic hold_rx_ret = 1'b0;
  logic rst_tx_dp_n;
  logic rst_tx_wide_n;
  logic rst_tx_ret_n;
  logic rst_rx_dp_n;
  logic rst_rx_wide_n;
  logic rst_rx_ret_n;
  logic rst_tx_count_n;
  logic rst_rx_count_n;

  fmx_rst_sync u_rst_tx_dp (.clk(clk_core_tx), .rst_in_n(rst_pad_n & ~hold_tx_dp), .test_mode(1'b0),
                            .rst_n_pad(rst_pad_n), .rst_out_n(rst_tx_dp_n));
  fmx_rst_sync u_rst_tx_wide (.clk(clk_line_tx), .rst_in_n(rst_pad_n & ~hold_tx_wide), .test_mode(1'b0),
                              .rst_n_pad(rst_pad_n), .rst_out_n(rst_tx_wide_n));
  fmx_rst_sync u_rst_tx_ret (.clk(clk_ret_tx), .rst_in_n(rst_pad_n & ~hold_tx_ret), .test_mode(1'b0),
                             .rst_n_pad(rst_pad_n), .rst_out_n(rst_tx_ret_n));
  fmx_rst_sync u_rst_rx_dp (.clk(clk_core_rx), .rst_in_n(rst_pad_n & ~hold_rx_dp), .test_mode(1'b0),
                            .rst_n_pad(rst_pad_n), .rst_out_n(rst_rx_dp_n));
  fmx_rst_sync u_rst_rx_wide (.clk(clk_wide_rx), .rst_in_n(rst_pad_n & ~hold_rx_wide), .test_mode(1'b0),
                              .rst_n_pad(rst_pad_n), .rst_out_n(rst_rx_wide_n));
  fmx_rst_sync u_rst_rx_ret (.clk(clk_line_rx), .rst_in_n(rst_pad_n & ~hold_rx_ret), .test_mode(1'b0),
                             .rst_n_pad(rst_pad_n), .rst_out_n(rst_rx_ret_n));

  // Counters stay on the pad reset, as the register file
  fmx_rst_sync u_rst_tx_count (.clk(clk_core_tx), .rst_in_n(rst_pad_n), .test_mode(1'b0),
                               .rst_n_pad(rst_pad_n), .rst_out_n(rst_tx_count_n));
  fmx_rst_sync u_rst_rx_count (.clk(clk_core_rx), .rst_in_n(rst_pad_n), .test_mode(1'b0),
                               .rst_n_pad(rst_pad_n), .rst_out_n(rst_rx_count_n));

  // Count results
  int  passed = 0;
  int  failed = 0;
  int  errors = 0;
  bit  allow_gaps = 1'b0;

  task automatic error(input string text);
    errors++;
    if (errors <= 20) begin
      $display("%t ERROR %s", $realtime, text);
    end
  endtask

  // GF(2^8) tables and the RS generator
  logic [7:0] gf_exp [512];
  int         gf_log [256];
  logic [7:0] generator [17];

  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    if (a == 0 || b == 0) begin
      return 8'h00;
    end
    return gf_exp[gf_log[a] + gf_log[b]];
  endfunction

  initial begin
    logic [8:0] value;
    logic [7:0] product [17];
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
    for (int i = 0; i < 17; i++) begin
      generator[i] = (i == 0) ? 8'h01 : 8'h00;
    end
    for (int root = 0; root < 16; root++) begin
      for (int i = 0; i < 17; i++) begin
        product[i] = gf_mul(generator[i], gf_exp[root]) ^ ((i > 0) ? generator[i - 1] : 8'h00);
      end
      generator = product;
    end
  end

  // Transmit end

  logic        vid_plan_req;
  logic [6:0]  vid_plan_cap;
  logic        vid_plan_ack = 1'b0;
  logic [6:0]  vid_plan_pix_a = '0;
  logic [6:0]  vid_plan_run = '0;
  logic [6:0]  vid_plan_pix_b = '0;
  logic        vid_pop;
  logic [23:0] vid_word = '0;
  logic [2:0]  aud_frames = '0;
  logic        aud_pop;
  logic [23:0] aud_word = '0;
  logic [18:0] tx_usb_msg = '0;
  logic        tx_usb_valid = 1'b0;
  logic        tx_usb_pop;
  logic [2:0]  tx_gpio = '0;
  logic [23:0] enc_in_word;
  logic        enc_in_valid;
  logic        enc_in_first;
  logic        enc_in_sf;
  logic        enc_in_ready;
  logic [23:0] enc_out_word;
  logic        enc_out_valid;
  logic        enc_out_first;
  logic        enc_out_sf;
  logic        enc_out_ready;
  logic [23:0] tx_line_word;
  logic [23:0] fiber_tx;
  logic [23:0] fiber_tx_oe;
  logic        fiber_clk_oe;
  logic        tx_underrun;
  logic [18:0] tx_ret_usb_msg;
  logic        tx_ret_usb_valid;
  logic [2:0]  tx_ret_gpio;
  logic        tx_ret_gpio_valid;
  logic        tx_ret_crc_fail;
  logic [1:0]  ret_line;

  logic        tx_ram_a_en;
  logic        tx_ram_a_we;
  logic [8:0]  tx_ram_a_addr;
  logic [31:0] tx_ram_a_wdata;
  logic [31:0] tx_ram_a_bm;
  logic [31:0] tx_ram_a_rdata;
  logic        tx_ram_b_en;
  logic        tx_ram_b_we;
  logic [8:0]  tx_ram_b_addr;
  logic [31:0] tx_ram_b_wdata;
  logic [31:0] tx_ram_b_bm;
  logic [31:0] tx_ram_b_rdata;

  fmx_mux u_mux (
    .clk            (clk_core_tx),
    .rst_n          (rst_tx_dp_n),
    .role           (1'b0),
    .vid_plan_req   (vid_plan_req),
    .vid_plan_cap   (vid_plan_cap),
    .vid_plan_ack   (vid_plan_ack),
    .vid_plan_pix_a (vid_plan_pix_a),
    .vid_plan_run   (vid_plan_run),
    .vid_plan_pix_b (vid_plan_pix_b),
    .vid_pop        (vid_pop),
    .vid_word       (vid_word),
    .aud_frames     (aud_frames),
    .aud_pop        (aud_pop),
    .aud_word       (aud_word),
    .usb_out_msg    (tx_usb_msg),
    .usb_out_valid  (tx_usb_valid),
    .usb_out_pop    (tx_usb_pop),
    .gpio_sample    (tx_gpio),
    .enc_in_word    (enc_in_word),
    .enc_in_valid   (enc_in_valid),
    .enc_in_first   (enc_in_first),
    .enc_in_sf      (enc_in_sf),
    .enc_in_ready   (enc_in_ready)
  );

  fmx_ilv u_tx_ilv (
    .clk_core          (clk_core_tx),
    .rst_core_n        (rst_tx_dp_n),
    .rst_count_n       (rst_tx_count_n),
    .clk_wide          (clk_line_tx),
    .rst_wide_n        (rst_tx_wide_n),
    .role              (1'b0),
    .enc_out_word      (enc_out_word),
    .enc_out_valid     (enc_out_valid),
    .enc_out_first     (enc_out_first),
    .enc_out_sf        (enc_out_sf),
    .enc_out_ready     (enc_out_ready),
    .dec_in_word       (),
    .dec_in_valid      (),
    .dec_in_first      (),
    .dec_in_sf         (),
    .rx_restart        (),
    .cnt_line_underrun (tx_underrun),
    .wide_tx_word      (tx_line_word),
    .wide_rx_word      (24'h000000),
    .wide_rx_run       (1'b0),
    .wide_rx_sf        (1'b0),
    .wide_rx_overrun   (),
    .ram_a_en          (tx_ram_a_en),
    .ram_a_we          (tx_ram_a_we),
    .ram_a_addr        (tx_ram_a_addr),
    .ram_a_wdata       (tx_ram_a_wdata),
    .ram_a_bm          (tx_ram_a_bm),
    .ram_a_rdata       (tx_ram_a_rdata),
    .ram_b_en          (tx_ram_b_en),
    .ram_b_we          (tx_ram_b_we),
    .ram_b_addr        (tx_ram_b_addr),
    .ram_b_wdata       (tx_ram_b_wdata),
    .ram_b_bm          (tx_ram_b_bm),
    .ram_b_rdata       (tx_ram_b_rdata)
  );

  fmx_ram_512x32 u_tx_ram (
    .a_clk   (clk_core_tx),
    .a_rst_n (rst_tx_dp_n),
    .a_en    (tx_ram_a_en),
    .a_we    (tx_ram_a_we),
    .a_addr  (tx_ram_a_addr),
    .a_wdata (tx_ram_a_wdata),
    .a_bm    (tx_ram_a_bm),
    .a_rdata (tx_ram_a_rdata),
    .b_clk   (clk_line_tx),
    .b_rst_n (rst_tx_wide_n),
    .b_en    (tx_ram_b_en),
    .b_we    (tx_ram_b_we),
    .b_addr  (tx_ram_b_addr),
    .b_wdata (tx_ram_b_wdata),
    .b_bm    (tx_ram_b_bm),
    .b_rdata (tx_ram_b_rdata)
  );

  fmx_wide_tx u_wide_tx (
    .clk           (clk_line_tx),
    .rst_n         (rst_tx_wide_n),
    .role          (1'b0),
    .oe_fiber      (1'b1),
    .line_word     (tx_line_word),
    .fiber_data    (fiber_tx),
    .fiber_data_oe (fiber_tx_oe),
    .fiber_clk_oe  (fiber_clk_oe)
  );

  fmx_ret_rx u_ret_rx (
    .clk               (clk_ret_tx),
    .rst_n             (rst_tx_ret_n),
    .role              (1'b0),
    .clk_core          (clk_core_tx),
    .rst_core_n        (rst_tx_dp_n),
    .rst_count_n       (rst_tx_count_n),
    .ret_data          (ret_line),
    .usb_in_msg        (tx_ret_usb_msg),
    .usb_in_valid      (tx_ret_usb_valid),
    .gpio_remote       (tx_ret_gpio),
    .gpio_remote_valid (tx_ret_gpio_valid),
    .cnt_ret_crc_fail  (tx_ret_crc_fail)
  );

  // Stand in for the video packer
  typedef struct packed {
    logic        is_run;
    logic [23:0] word;
  } token_t;

  token_t vid_queue [$];
  token_t sent_video [$];
  int     token_index = 0;
  int     flat_field = 0;
  real    token_rate = 0.55;

  function automatic token_t make_token(input int k);
    token_t token;
    int     place;
    place = k % 120;
    if (flat_field > 0) begin
      token.is_run = 1'b0;
      token.word = MARKER;
    end else if (place >= 100) begin
      token.is_run = 1'b1;
      token.word = {16'h0000, place[0], place[1], 6'((k * 7) % 64)};
    end else if (k % 97 == 5) begin
      token.is_run = 1'b0;
      token.word = MARKER;
    end else if (k % 89 == 7) begin
      token.is_run = 1'b0;
      token.word = {16'h0000, 8'(k)};
    end else begin
      token.is_run = 1'b0;
      token.word = {4'hA, 20'(k)};
    end
    return token;
  endfunction

  int plan_delay = -1;

  always @(negedge rst_tx_dp_n) begin
    vid_queue.delete();
    aud_queue.delete();
    tx_usb_queue.delete();
    plan_delay = -1;
  end

  always @(negedge rst_rx_dp_n) begin
    rx_usb_queue.delete();
  end

  always @(posedge clk_core_tx) begin
    int        wanted;
    int        pix_a;
    int        run;
    int        pix_b;
    int        position;
    token_t    popped;

    vid_plan_ack <= 1'b0;

    // Take a token in the cycle of the pop
    if (vid_pop) begin
      if (vid_queue.size() == 0) begin
        error("video pop from an empty packer");
      end else begin
        popped = vid_queue.pop_front();
        if (popped.word != vid_word) begin
          error("video word changed under a pop");
        end
        sent_video.push_back(popped);
        if (sent_video.size() > 30000) begin
          void'(sent_video.pop_front());
        end
      end
    end

    // Produce tokens at a steady rate
    if (vid_queue.size() < 900 && $urandom_range(999) < int'(token_rate * 1000.0)) begin
      vid_queue.push_back(make_token(token_index));
      token_index++;
      if (flat_field > 0) begin
        flat_field--;
      end
    end

    // Answer a plan request a few cycles later
    if (vid_plan_req) begin
      plan_delay = $urandom_range(7);
      wanted = vid_plan_cap;
    end
    if (plan_delay == 0) begin
      wanted = vid_plan_cap;
      pix_a = 0;
      run = 0;
      pix_b = 0;
      position = 0;
      while (position < vid_queue.size() && position < wanted && !vid_queue[position].is_run) begin
        pix_a++;
        position++;
      end
      while (position < vid_queue.size() && position < wanted && vid_queue[position].is_run) begin
        run++;
        position++;
      end
      while (position < vid_queue.size() && position < wanted && !vid_queue[position].is_run) begin
        pix_b++;
        position++;
      end
      vid_plan_ack <= 1'b1;
      vid_plan_pix_a <= 7'(pix_a);
      vid_plan_run <= 7'(run);
      vid_plan_pix_b <= 7'(pix_b);
    end
    if (plan_delay >= 0) begin
      plan_delay--;
    end
    vid_word <= (vid_queue.size() > 0) ? vid_queue[0].word : 24'h000000;
  end

  // Stand in for the audio buffer, with samples that carry their channel and frame number
  logic [23:0] aud_queue [$];
  logic [23:0] sent_audio [$];
  int          audio_frame = 0;
  realtime     audio_period = 2500.0;

  initial begin
    forever begin
      #(audio_period);
      if (aud_queue.size() < 48) begin
        for (int channel = 0; channel < 8; channel++) begin
          aud_queue.push_back({3'(channel), 21'(audio_frame)});
        end
      end
      audio_frame++;
    end
  end

  always @(posedge clk_core_tx) begin
    if (aud_pop) begin
      if (aud_queue.size() == 0) begin
        error("audio pop from an empty buffer");
      end else begin
        sent_audio.push_back(aud_queue.pop_front());
      end
    end
    aud_frames <= (aud_queue.size() / 8 > 7) ? 3'd7 : 3'(aud_queue.size() / 8);
    aud_word <= (aud_queue.size() > 0) ? aud_queue[0] : 24'h000000;
  end

  // USB and GPIO sources at the transmit end
  logic [18:0] tx_usb_queue [$];
  int          tx_usb_count = 0;
  logic [2:0]  tx_gpio_history [$];

  always @(posedge clk_core_tx) begin
    if (tx_usb_pop) begin
      void'(tx_usb_queue.pop_front());
    end
    if (tx_usb_queue.size() < 4 && $urandom_range(599) == 0) begin
      tx_usb_queue.push_back(19'(tx_usb_count));
      tx_usb_count++;
    end
    tx_usb_valid <= (tx_usb_queue.size() > 0);
    tx_usb_msg <= (tx_usb_queue.size() > 0) ? tx_usb_queue[0] : 19'd0;
  end

  initial begin
    logic [2:0] next_gpio;
    tx_gpio_history.push_back(3'd0);
    forever begin
      #(4000.0);
      @(posedge clk_core_tx);
      next_gpio = tx_gpio + 3'd1;
      tx_gpio <= next_gpio;
      tx_gpio_history.push_back(next_gpio);
      if (tx_gpio_history.size() > 16) begin
        void'(tx_gpio_history.pop_front());
      end
    end
  end

`ifdef LINK_REAL_FEC
  fmx_fec u_tx_fec (
    .clk           (clk_core_tx),
    .rst_n         (rst_tx_dp_n),
    .scan_en       (1'b0),
    .enc_enable    (1'b1),
    .dec_enable    (1'b0),
    .scan_in       (4'd0),
    .scan_out      (),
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
    .dec_in_word   (24'h000000),
    .dec_in_valid  (1'b0),
    .dec_in_first  (1'b0),
    .dec_in_sf     (1'b0),
    .dec_out_word  (),
    .dec_out_valid (),
    .dec_out_first (),
    .dec_out_last  (),
    .dec_out_sf    (),
    .dec_out_fail  (),
    .dec_out_nerr  (),
    .dec_out_tail  (),
    .dec_flush     (1'b0)
  );
`else
  // Stand in for the encoder, which holds its input while its queue is full
  logic [23:0] enc_queue [$];
  logic [1:0]  enc_flags [$];
  logic [7:0]  enc_data [239];
  int          enc_taken = 0;

  always @(posedge clk_core_tx or negedge rst_tx_dp_n) begin
    logic [7:0] remainder [16];
    logic [7:0] feedback;
    if (!rst_tx_dp_n) begin
      enc_queue.delete();
      enc_flags.delete();
      enc_taken = 0;
      enc_in_ready <= 1'b0;
      enc_out_valid <= 1'b0;
    end else begin
      if (enc_out_valid && enc_out_ready) begin
        void'(enc_queue.pop_front());
        void'(enc_flags.pop_front());
      end
      if (enc_in_valid && enc_in_ready) begin
        if (enc_in_first != (enc_taken == 0)) begin
          error("encoder input first flag out of place");
        end
        enc_data[3 * enc_taken] = enc_in_word[23:16];
        enc_data[3 * enc_taken + 1] = enc_in_word[15:8];
        if (enc_taken < 79) begin
          enc_data[3 * enc_taken + 2] = enc_in_word[7:0];
          enc_queue.push_back(enc_in_word);
          enc_flags.push_back({enc_in_first, enc_in_sf});
          enc_taken++;
        end else begin
          for (int i = 0; i < 16; i++) begin
            remainder[i] = 8'h00;
          end
          for (int s = 0; s < 239; s++) begin
            feedback = enc_data[s] ^ remainder[15];
            for (int i = 15; i > 0; i--) begin
              remainder[i] = remainder[i - 1] ^ gf_mul(feedback, generator[i]);
            end
            remainder[0] = gf_mul(feedback, generator[0]);
          end
          enc_queue.push_back({enc_in_word[23:8], remainder[15]});
          enc_flags.push_back(2'b00);
          for (int w = 0; w < 5; w++) begin
            enc_queue.push_back({remainder[14 - 3 * w], remainder[13 - 3 * w], remainder[12 - 3 * w]});
            enc_flags.push_back(2'b00);
          end
          enc_taken = 0;
        end
      end
      enc_in_ready <= (enc_queue.size() < 3);
      enc_out_valid <= (enc_queue.size() > 0);
      enc_out_word <= (enc_queue.size() > 0) ? enc_queue[0] : 24'h000000;
      enc_out_first <= (enc_flags.size() > 0) ? enc_flags[0][1] : 1'b0;
      enc_out_sf <= (enc_flags.size() > 0) ? enc_flags[0][0] : 1'b0;
    end
  end

`endif

  // Fiber with error injection

  logic [23:0] line_error = '0;
  logic [23:0] fiber_rx;
  int          corrupt_words = 0;
  bit          corrupt_markers = 1'b0;
  bit          sparse_errors = 1'b0;
  int          sparse_count = 0;

  assign fiber_rx = fiber_tx ^ line_error;

  always @(posedge clk_line_tx) begin
    if (corrupt_words > 0) begin
      line_error <= 24'($urandom()) | 24'h000001;
      corrupt_words--;
    end else if (corrupt_markers && u_wide_tx.line_word == MARKER) begin
      line_error <= 24'h800000;
    end else if (sparse_errors && sparse_count == 0 && u_wide_tx.line_word != MARKER) begin
      line_error <= {16'h0000, 8'($urandom_range(255, 1))} << (8 * $urandom_range(2));
      sparse_count = 47;
    end else begin
      sparse_count = (sparse_count > 0) ? sparse_count - 1 : 0;
      line_error <= '0;
    end
  end

  // Receive end

  logic [23:0] rx_line_word;
  logic        rx_line_run;
  logic        rx_line_sf;
  logic        rx_line_overrun;
  logic        rx_line_reader_left;
  logic        lock_confirm;
  logic        lock_fail;
  logic        stat_locked;
  logic        stat_searching;
  logic        cnt_marker_miss;
  logic [23:0] dec_in_word;
  logic        dec_in_valid;
  logic        dec_in_first;
  logic        dec_in_sf;
  logic        rx_restart;
  logic [23:0] dec_out_word;
  logic        dec_out_valid;
  logic        dec_out_first;
  logic        dec_out_last;
  logic        dec_out_sf;
  logic        dec_out_fail;
  logic [3:0]  dec_out_nerr;
  logic [15:0] dec_out_tail;
  logic        dec_flush;
  logic [23:0] rx_vid_word;
  logic        rx_vid_is_run;
  logic        rx_vid_valid;
  logic [23:0] rx_aud_word;
  logic [2:0]  rx_aud_channel;
  logic        rx_aud_valid;
  logic [18:0] rx_usb_msg;
  logic        rx_usb_valid;
  logic [2:0]  rx_gpio;
  logic        rx_gpio_valid;
  logic        cnt_corrected;
  logic [3:0]  cnt_corrected_nerr;
  logic        cnt_uncorrectable;
  logic        cnt_header_fault;
  logic [18:0] rx_usb_out_msg = '0;
  logic        rx_usb_out_valid = 1'b0;
  logic        rx_usb_out_pop;
  logic [2:0]  rx_gpio_sample = '0;
  logic [1:0]  ret_data_oe;
  logic        ret_clk_oe;

  logic        rx_ram_a_en;
  logic        rx_ram_a_we;
  logic [8:0]  rx_ram_a_addr;
  logic [31:0] rx_ram_a_wdata;
  logic [31:0] rx_ram_a_bm;
  logic [31:0] rx_ram_a_rdata;
  logic        rx_ram_b_en;
  logic        rx_ram_b_we;
  logic [8:0]  rx_ram_b_addr;
  logic [31:0] rx_ram_b_wdata;
  logic [31:0] rx_ram_b_bm;
  logic [31:0] rx_ram_b_rdata;

  fmx_wide_rx u_wide_rx (
    .clk             (clk_wide_rx),
    .rst_n           (rst_rx_wide_n),
    .role            (1'b1),
    .clk_core        (clk_core_rx),
    .rst_core_n      (rst_rx_dp_n),
    .rst_count_n     (rst_rx_count_n),
    .fiber_data      (fiber_rx),
    .line_word       (rx_line_word),
    .line_run        (rx_line_run),
    .line_sf         (rx_line_sf),
    .line_overrun    (rx_line_overrun),
    .line_reader_left (rx_line_reader_left),
    .lock_confirm    (lock_confirm),
    .lock_fail       (lock_fail),
    .stat_locked     (stat_locked),
    .stat_searching  (stat_searching),
    .cnt_marker_miss (cnt_marker_miss)
  );

  fmx_ilv u_rx_ilv (
    .clk_core          (clk_core_rx),
    .rst_core_n        (rst_rx_dp_n),
    .rst_count_n       (rst_rx_count_n),
    .clk_wide          (clk_wide_rx),
    .rst_wide_n        (rst_rx_wide_n),
    .role              (1'b1),
    .enc_out_word      (24'h000000),
    .enc_out_valid     (1'b0),
    .enc_out_first     (1'b0),
    .enc_out_sf        (1'b0),
    .enc_out_ready     (),
    .dec_in_word       (dec_in_word),
    .dec_in_valid      (dec_in_valid),
    .dec_in_first      (dec_in_first),
    .dec_in_sf         (dec_in_sf),
    .rx_restart        (rx_restart),
    .cnt_line_underrun (),
    .wide_tx_word      (),
    .wide_rx_word      (rx_line_word),
    .wide_rx_run       (rx_line_run),
    .wide_rx_sf        (rx_line_sf),
    .wide_rx_overrun   (rx_line_overrun),
    .wide_rx_reader_left (rx_line_reader_left),
    .ram_a_en          (rx_ram_a_en),
    .ram_a_we          (rx_ram_a_we),
    .ram_a_addr        (rx_ram_a_addr),
    .ram_a_wdata       (rx_ram_a_wdata),
    .ram_a_bm          (rx_ram_a_bm),
    .ram_a_rdata       (rx_ram_a_rdata),
    .ram_b_en          (rx_ram_b_en),
    .ram_b_we          (rx_ram_b_we),
    .ram_b_addr        (rx_ram_b_addr),
    .ram_b_wdata       (rx_ram_b_wdata),
    .ram_b_bm          (rx_ram_b_bm),
    .ram_b_rdata       (rx_ram_b_rdata)
  );

  fmx_ram_512x32 u_rx_ram (
    .a_clk   (clk_core_rx),
    .a_rst_n (rst_rx_dp_n),
    .a_en    (rx_ram_a_en),
    .a_we    (rx_ram_a_we),
    .a_addr  (rx_ram_a_addr),
    .a_wdata (rx_ram_a_wdata),
    .a_bm    (rx_ram_a_bm),
    .a_rdata (rx_ram_a_rdata),
    .b_clk   (clk_wide_rx),
    .b_rst_n (rst_rx_wide_n),
    .b_en    (rx_ram_b_en),
    .b_we    (rx_ram_b_we),
    .b_addr  (rx_ram_b_addr),
    .b_wdata (rx_ram_b_wdata),
    .b_bm    (rx_ram_b_bm),
    .b_rdata (rx_ram_b_rdata)
  );

  fmx_demux u_demux (
    .clk                (clk_core_rx),
    .rst_n              (rst_rx_dp_n),
    .role               (1'b1),
    .dec_out_word       (dec_out_word),
    .dec_out_valid      (dec_out_valid),
    .dec_out_first      (dec_out_first),
    .dec_out_last       (dec_out_last),
    .dec_out_sf         (dec_out_sf),
    .dec_out_fail       (dec_out_fail),
    .dec_out_nerr       (dec_out_nerr),
    .dec_out_tail       (dec_out_tail),
    .dec_flush          (dec_flush),
    .rx_restart         (rx_restart),
    .lock_confirm       (lock_confirm),
    .lock_fail          (lock_fail),
    .rx_vid_word        (rx_vid_word),
    .rx_vid_is_run      (rx_vid_is_run),
    .rx_vid_valid       (rx_vid_valid),
    .rx_aud_word        (rx_aud_word),
    .rx_aud_channel     (rx_aud_channel),
    .rx_aud_valid       (rx_aud_valid),
    .usb_in_msg         (rx_usb_msg),
    .usb_in_valid       (rx_usb_valid),
    .gpio_remote        (rx_gpio),
    .gpio_remote_valid  (rx_gpio_valid),
    .cnt_corrected      (cnt_corrected),
    .cnt_corrected_nerr (cnt_corrected_nerr),
    .cnt_uncorrectable  (cnt_uncorrectable),
    .cnt_header_fault   (cnt_header_fault)
  );

  fmx_ret_tx u_ret_tx (
    .clk           (clk_line_rx),
    .rst_n         (rst_rx_ret_n),
    .role          (1'b1),
    .oe_ret        (1'b1),
    .clk_core      (clk_core_rx),
    .rst_core_n    (rst_rx_dp_n),
    .usb_out_msg   (rx_usb_out_msg),
    .usb_out_valid (rx_usb_out_valid),
    .usb_out_pop   (rx_usb_out_pop),
    .gpio_sample   (rx_gpio_sample),
    .ret_data      (ret_line),
    .ret_data_oe   (ret_data_oe),
    .ret_clk_oe    (ret_clk_oe)
  );

`ifdef LINK_REAL_FEC
  fmx_fec u_rx_fec (
    .clk           (clk_core_rx),
    .rst_n         (rst_rx_dp_n),
    .scan_en       (1'b0),
    .enc_enable    (1'b0),
    .dec_enable    (1'b1),
    .scan_in       (4'd0),
    .scan_out      (),
    .enc_in_word   (24'h000000),
    .enc_in_valid  (1'b0),
    .enc_in_first  (1'b0),
    .enc_in_sf     (1'b0),
    .enc_in_ready  (),
    .enc_out_word  (),
    .enc_out_valid (),
    .enc_out_first (),
    .enc_out_sf    (),
    .enc_out_ready (1'b1),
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
`else
  // Stand in for the decoder, which flags a codeword with nonzero syndromes as failed and corrects nothing
  typedef struct {
    logic [23:0] words [85];
    bit          sf;
    bit          fail;
  } codeword_t;

  codeword_t   dec_pending [$];
  realtime     dec_release [$];
  logic [23:0] dec_words [85];
  int          dec_taken = 0;
  bit          dec_sf = 0;
  int          dec_out_index = -1;
  codeword_t   dec_current;

  always @(posedge clk_core_rx or negedge rst_rx_dp_n) begin
    logic [7:0] symbols [255];
    logic [7:0] syndrome;
    codeword_t  codeword;
    if (!rst_rx_dp_n) begin
      dec_pending.delete();
      dec_release.delete();
      dec_taken = 0;
      dec_out_index = -1;
      dec_out_valid <= 1'b0;
    end else begin
      if (dec_flush) begin
        dec_pending.delete();
        dec_release.delete();
        dec_taken = 0;
        dec_out_index = -1;
      end
      if (dec_in_valid) begin
        if (dec_in_first != (dec_taken == 0)) begin
          error($sformatf("decoder input first flag at word %0d", dec_taken));
          dec_taken = 0;
        end
        if (dec_taken == 0) begin
          dec_sf = dec_in_sf;
        end
        dec_words[dec_taken] = dec_in_word;
        dec_taken++;
        if (dec_taken == 85) begin
          codeword.words = dec_words;
          codeword.sf = dec_sf;
          for (int w = 0; w < 85; w++) begin
            symbols[3 * w] = dec_words[w][23:16];
            symbols[3 * w + 1] = dec_words[w][15:8];
            symbols[3 * w + 2] = dec_words[w][7:0];
          end
          codeword.fail = 0;
          for (int j = 0; j < 16; j++) begin
            syndrome = 8'h00;
            for (int i = 0; i < 255; i++) begin
              syndrome = gf_mul(syndrome, gf_exp[j]) ^ symbols[i];
            end
            if (syndrome != 0) begin
              codeword.fail = 1;
            end
          end
          dec_pending.push_back(codeword);
          dec_release.push_back($realtime + 1500.0);
          dec_taken = 0;
        end
      end else if (dec_taken != 0) begin
        error("gap inside a decoder input codeword");
        dec_taken = 0;
      end

      // Emit 80 words of each codeword on consecutive cycles
      dec_out_valid <= 1'b0;
      dec_out_first <= 1'b0;
      dec_out_last <= 1'b0;
      dec_out_sf <= 1'b0;
      if (dec_out_index < 0 && dec_pending.size() > 0 && $realtime >= dec_release[0]) begin
        dec_current = dec_pending.pop_front();
        void'(dec_release.pop_front());
        dec_out_index = 0;
      end
      if (dec_out_index >= 0) begin
        dec_out_valid <= 1'b1;
        dec_out_word <= dec_current.words[dec_out_index];
        dec_out_first <= (dec_out_index == 0);
        dec_out_last <= (dec_out_index == 79);
        dec_out_sf <= dec_current.sf && (dec_out_index == 0);
        if (dec_out_index == 0) begin
          dec_out_tail <= dec_current.words[79][23:8];
        end
        dec_out_fail <= dec_current.fail;
        dec_out_nerr <= '0;
        dec_out_index = (dec_out_index == 79) ? -1 : dec_out_index + 1;
      end
    end
  end

`endif

  // USB and GPIO sources at the receive end
  logic [18:0] rx_usb_queue [$];
  int          rx_usb_count = 0;
  logic [2:0]  rx_gpio_history [$];

  always @(posedge clk_core_rx) begin
    if (rx_usb_out_pop) begin
      void'(rx_usb_queue.pop_front());
    end
    if (rx_usb_queue.size() < 4 && $urandom_range(399) == 0) begin
      rx_usb_queue.push_back(19'(rx_usb_count) | 19'h40000);
      rx_usb_count++;
    end
    rx_usb_out_valid <= (rx_usb_queue.size() > 0);
    rx_usb_out_msg <= (rx_usb_queue.size() > 0) ? rx_usb_queue[0] : 19'd0;
  end

  initial begin
    logic [2:0] next_gpio;
    rx_gpio_history.push_back(3'd0);
    forever begin
      #(3000.0);
      @(posedge clk_core_rx);
      next_gpio = rx_gpio_sample + 3'd3;
      rx_gpio_sample <= next_gpio;
      rx_gpio_history.push_back(next_gpio);
      if (rx_gpio_history.size() > 16) begin
        void'(rx_gpio_history.pop_front());
      end
    end
  end

  // Checks

  // Count status pulses
  int marker_misses = 0;
  int corrected = 0;
  int uncorrectable = 0;
  int header_faults = 0;
  int underruns = 0;
  int ret_crc_fails = 0;
  int lock_fails = 0;
  int restarts = 0;

  always @(posedge clk_core_rx) begin
    marker_misses += int'(cnt_marker_miss);
    corrected += cnt_corrected ? int'(cnt_corrected_nerr) : 0;
    uncorrectable += int'(cnt_uncorrectable);
    header_faults += int'(cnt_header_fault);
    restarts += int'(rx_restart);
  end

  always @(posedge lock_fail) begin
    lock_fails++;
  end

  always @(posedge clk_core_tx) begin
    underruns += int'(tx_underrun);
    ret_crc_fails += int'(tx_ret_crc_fail);
  end

  // Check the video stream against the tokens sent
  // Only a plain pixel, whose word carries its token number, can find the place in the stream after a gap.
  int  video_received = 0;
  int  video_skipped = 0;
  bit  video_synced = 0;

  always @(posedge clk_core_rx) begin
    token_t token;
    int     found;
    bit     unique_token;
    if (rx_vid_valid) begin
      token.is_run = rx_vid_is_run;
      token.word = rx_vid_word;
      unique_token = !token.is_run && token.word[23:20] == 4'hA;
      video_received++;
      found = -1;
      if (video_synced && sent_video.size() > 0 && sent_video[0] == token) begin
        found = 0;
      end else if (unique_token && (!video_synced || allow_gaps)) begin
        foreach (sent_video[i]) begin
          if (sent_video[i] == token) begin
            found = i;
            break;
          end
        end
        if (found < 0) begin
          error($sformatf("video token %06h was never sent", token.word));
        end
      end else if (video_synced && !allow_gaps) begin
        error($sformatf("video token %06h run %0d, expected %06h run %0d", token.word, token.is_run,
                        (sent_video.size() > 0) ? sent_video[0].word : 24'h0,
                        (sent_video.size() > 0) ? sent_video[0].is_run : 1'b0));
      end
      if (found >= 0) begin
        if (found > 0 && video_synced) begin
          video_skipped += found;
        end
        for (int i = 0; i <= found; i++) begin
          void'(sent_video.pop_front());
        end
        video_synced = 1;
      end
    end
  end

  // Check the channel and the order of audio samples
  int          audio_received = 0;
  logic [23:0] audio_expected;
  bit          audio_synced = 0;

  always @(posedge clk_core_rx) begin
    if (rx_aud_valid) begin
      audio_received++;
      if (rx_aud_word[23:21] != rx_aud_channel) begin
        error($sformatf("audio sample %06h on channel %0d", rx_aud_word, rx_aud_channel));
      end
      if (audio_synced && rx_aud_word != audio_expected && !allow_gaps) begin
        error($sformatf("audio sample %06h, expected %06h", rx_aud_word, audio_expected));
      end
      audio_synced = 1;
      audio_expected = (rx_aud_word[23:21] == 3'd7) ? {3'd0, rx_aud_word[20:0] + 21'd1}
                                                     : {rx_aud_word[23:21] + 3'd1, rx_aud_word[20:0]};
    end
  end

  // Check USB messages and GPIO values in both directions
  function automatic bit recent(input logic [2:0] history [$], input logic [2:0] value);
    foreach (history[i]) begin
      if (history[i] == value) begin
        return 1;
      end
    end
    return 0;
  endfunction

  int          usb_forward = 0;
  int          usb_return = 0;
  int          gpio_forward = 0;
  int          gpio_return = 0;
  logic [18:0] usb_forward_next = '0;
  logic [18:0] usb_return_next = '0;
  bit          usb_forward_synced = 0;
  bit          usb_return_synced = 0;

  always @(posedge clk_core_rx) begin
    if (rx_usb_valid) begin
      usb_forward++;
      if (usb_forward_synced && rx_usb_msg != usb_forward_next && !allow_gaps) begin
        error($sformatf("forward USB message %05h, expected %05h", rx_usb_msg, usb_forward_next));
      end
      usb_forward_synced = 1;
      usb_forward_next = rx_usb_msg + 19'd1;
    end
    if (rx_gpio_valid) begin
      gpio_forward++;
      if (!recent(tx_gpio_history, rx_gpio)) begin
        error($sformatf("forward GPIO %0d not among recent samples", rx_gpio));
      end
    end
  end

  always @(posedge clk_core_tx) begin
    if (tx_ret_usb_valid) begin
      usb_return++;
      if (usb_return_synced && tx_ret_usb_msg != usb_return_next && !allow_gaps) begin
        error($sformatf("return USB message %05h, expected %05h", tx_ret_usb_msg, usb_return_next));
      end
      usb_return_synced = 1;
      usb_return_next = tx_ret_usb_msg + 19'd1;
    end
    if (tx_ret_gpio_valid) begin
      gpio_return++;
      if (!recent(rx_gpio_history, tx_ret_gpio)) begin
        error($sformatf("return GPIO %0d not among recent samples %p", tx_ret_gpio, rx_gpio_history));
      end
    end
  end

  // Check that the transmit line holds idle words and then whole superframes, each with its marker
  int          line_superframes = 0;
  int          line_fill = 0;
  bit          line_framed = 0;
  int          line_strays = 0;
  int          line_breaks = 0;
  int          capture_left = 0;
  int          capture_file = 0;
  bit          capture_on = 0;

  always @(posedge clk_line_tx) begin
    logic [23:0] word;
    word = fiber_tx;
    if (rst_tx_wide_n && !hold_tx_wide) begin
      if (line_framed) begin
        if (line_fill == 680) begin
          line_fill = 0;
          line_superframes++;
          if (word != MARKER) begin
            if (trace) begin
              $display("%t trace: line break, %06h after superframe %0d", $realtime, word, line_superframes);
            end
            line_framed = 0;
            line_breaks++;
            if (!allow_gaps) begin
              error($sformatf("line word %06h where a marker belongs", word));
            end
          end
        end
        line_fill++;
      end else if (word == MARKER) begin
        if (trace) begin
          $display("%t trace: line framed", $realtime);
        end
        line_framed = 1;
        line_fill = 1;
      end else if (word != IDLE_LINE && word != 24'h000000) begin
        line_strays++;
        if (!allow_gaps) begin
          error($sformatf("line word %06h before a marker", word));
        end
      end
      if (capture_left > 0 && line_framed && line_fill == 1) begin
        capture_on = 1;
      end
      if (capture_on) begin
        $fdisplay(capture_file, "%06h", word);
        capture_left--;
        if (capture_left == 0) begin
          $fclose(capture_file);
          capture_on = 0;
        end
      end
    end
  end

  // Check that every unit stays quiet in the role that does not use it
  logic        idle_mux_req;
  logic        idle_mux_pop;
  logic        idle_mux_aud_pop;
  logic        idle_mux_usb_pop;
  logic        idle_mux_valid;
  logic        idle_demux_any;
  logic [10:0] idle_demux_outputs;
  logic [23:0] idle_fiber;
  logic [23:0] idle_fiber_oe;
  logic        idle_fiber_clk_oe;
  logic        idle_line_run;
  logic        idle_locked;
  logic        idle_searching;
  logic        idle_miss;
  logic [1:0]  idle_ret_data;
  logic [1:0]  idle_ret_oe;
  logic        idle_ret_clk_oe;
  logic        idle_ret_pop;
  logic        idle_ret_usb_valid;
  logic        idle_ret_gpio_valid;
  logic        idle_ret_fail;
  int          idle_faults = 0;

  fmx_mux u_idle_mux (
    .clk (clk_core_rx), .rst_n (rst_rx_dp_n), .role (1'b1),
    .vid_plan_req (idle_mux_req), .vid_plan_cap (), .vid_plan_ack (1'b1), .vid_plan_pix_a (7'd5),
    .vid_plan_run (7'd0), .vid_plan_pix_b (7'd0), .vid_pop (idle_mux_pop), .vid_word (24'h123456),
    .aud_frames (3'd3), .aud_pop (idle_mux_aud_pop), .aud_word (24'h0), .usb_out_msg (19'd1), .usb_out_valid (1'b1),
    .usb_out_pop (idle_mux_usb_pop), .gpio_sample (3'd1), .enc_in_word (), .enc_in_valid (idle_mux_valid),
    .enc_in_first (), .enc_in_sf (), .enc_in_ready (1'b1)
  );

  fmx_demux u_idle_demux (
    .clk (clk_core_tx), .rst_n (rst_tx_dp_n), .role (1'b0),
    .dec_out_word (enc_out_word), .dec_out_valid (enc_out_valid), .dec_out_first (enc_out_first),
    .dec_out_last (1'b0), .dec_out_sf (enc_out_sf), .dec_out_fail (1'b0), .dec_out_nerr (4'd3), .dec_out_tail ('0),
    .dec_flush (), .rx_restart (1'b0), .lock_confirm (idle_demux_outputs[0]), .lock_fail (idle_demux_outputs[1]),
    .rx_vid_word (), .rx_vid_is_run (), .rx_vid_valid (idle_demux_outputs[2]), .rx_aud_word (),
    .rx_aud_channel (), .rx_aud_valid (idle_demux_outputs[3]), .usb_in_msg (), .usb_in_valid (idle_demux_outputs[4]),
    .gpio_remote (), .gpio_remote_valid (idle_demux_outputs[5]), .cnt_corrected (idle_demux_outputs[6]),
    .cnt_corrected_nerr (), .cnt_uncorrectable (idle_demux_outputs[7]), .cnt_header_fault (idle_demux_outputs[8])
  );

  assign idle_demux_outputs[10:9] = '0;
  assign idle_demux_any = |idle_demux_outputs;

  fmx_wide_tx u_idle_wide_tx (
    .clk (clk_wide_rx), .rst_n (rst_rx_wide_n), .role (1'b1), .oe_fiber (1'b1), .line_word (24'hFFFFFF),
    .fiber_data (idle_fiber), .fiber_data_oe (idle_fiber_oe), .fiber_clk_oe (idle_fiber_clk_oe)
  );

  fmx_wide_rx u_idle_wide_rx (
    .clk (clk_line_tx), .rst_n (rst_tx_wide_n), .role (1'b0), .clk_core (clk_core_tx), .rst_core_n (rst_tx_dp_n),
    .rst_count_n (rst_tx_count_n), .fiber_data (fiber_tx), .line_word (), .line_run (idle_line_run), .line_sf (),
    .line_overrun (1'b0),
    .line_reader_left (1'b0), .lock_confirm (1'b1), .lock_fail (1'b0), .stat_locked (idle_locked),
    .stat_searching (idle_searching), .cnt_marker_miss (idle_miss)
  );

  fmx_ret_tx u_idle_ret_tx (
    .clk (clk_ret_tx), .rst_n (rst_tx_ret_n), .role (1'b0), .oe_ret (1'b1), .clk_core (clk_core_tx),
    .rst_core_n (rst_tx_dp_n), .usb_out_msg (19'd1), .usb_out_valid (1'b1), .usb_out_pop (idle_ret_pop),
    .gpio_sample (3'd5), .ret_data (idle_ret_data), .ret_data_oe (idle_ret_oe), .ret_clk_oe (idle_ret_clk_oe)
  );

  fmx_ret_rx u_idle_ret_rx (
    .clk (clk_line_rx), .rst_n (rst_rx_ret_n), .role (1'b1), .clk_core (clk_core_rx), .rst_core_n (rst_rx_dp_n),
    .rst_count_n (rst_rx_count_n), .ret_data (ret_line), .usb_in_msg (), .usb_in_valid (idle_ret_usb_valid),
    .gpio_remote (),
    .gpio_remote_valid (idle_ret_gpio_valid), .cnt_ret_crc_fail (idle_ret_fail)
  );

  always @(posedge clk_core_tx) begin
    if (idle_mux_req || idle_mux_pop || idle_mux_aud_pop || idle_mux_usb_pop || idle_mux_valid || idle_demux_any
        || idle_fiber != 0 || idle_fiber_oe != 0 || idle_fiber_clk_oe || idle_line_run || idle_locked
        || idle_searching || idle_miss || idle_ret_data != 0 || idle_ret_oe != 0 || idle_ret_clk_oe || idle_ret_pop
        || idle_ret_usb_valid || idle_ret_gpio_valid || idle_ret_fail) begin
      idle_faults++;
    end
  end

  // Report state changes of the receive path on request
  bit trace = 0;

  initial begin
    trace = $test$plusargs("trace");
  end

  always @(u_wide_rx.state) begin
    if (trace) begin
      $display("%t trace: marker search %s", $realtime, u_wide_rx.state.name());
    end
  end

  always @(u_rx_ilv.core_state or u_rx_ilv.wide_state) begin
    if (trace) begin
      $display("%t trace: receive buffer core %s wide %s", $realtime, u_rx_ilv.core_state.name(),
               u_rx_ilv.wide_state.name());
    end
  end

  always @(u_tx_ilv.core_state or u_tx_ilv.wide_state) begin
    if (trace) begin
      $display("%t trace: transmit buffer core %s wide %s", $realtime, u_tx_ilv.core_state.name(),
               u_tx_ilv.wide_state.name());
    end
  end

  always @(u_demux.lock_state or lock_fail) begin
    if (trace) begin
      $display("%t trace: demultiplexer %s fail %0d", $realtime, u_demux.lock_state.name(), lock_fail);
    end
  end

  always @(posedge clk_core_rx) begin
    if (trace && u_demux.plain_valid && u_demux.plain_last) begin
      $display("%t trace: codeword %0d sf %0d fail %0d header %0d tail %0d", $realtime, u_demux.plain_codeword,
               u_demux.plain_sf, u_demux.plain_fail, u_demux.header_ok, u_demux.tail_ok);
    end
  end

  // Test sequence

  task automatic wait_us(input real us);
    #(us * 1000.0);
  endtask

  task automatic wait_lock(input string label, output bit ok);
    realtime start;
    start = $realtime;
    ok = 0;
    while ($realtime - start < 400000.0) begin
      @(posedge clk_core_rx);
      if (stat_locked && lock_confirm) begin
        ok = 1;
        break;
      end
    end
    if (ok) begin
      $display("%t link: %s locked after %0.1f us", $realtime, label, ($realtime - start) / 1000.0);
    end else begin
      error($sformatf("%s: no lock within 400 us", label));
    end
  endtask

  task automatic check(input bit condition, input string label);
    if (condition && errors == 0) begin
      passed++;
      $display("%t link: pass %s", $realtime, label);
    end else begin
      failed++;
      $display("%t link: FAIL %s (%0d errors)", $realtime, label, errors);
    end
    errors = 0;
  endtask

  // Run traffic with every check strict and count what arrives
  task automatic clean_run(input string label, input real us);
    int video_before;
    int audio_before;
    int misses_before;
    int uncorrectable_before;
    int faults_before;
    int underruns_before;
    int crc_before;
    int usb_before;
    int ret_before;
    video_before = video_received;
    audio_before = audio_received;
    misses_before = marker_misses;
    uncorrectable_before = uncorrectable;
    faults_before = header_faults;
    underruns_before = underruns;
    crc_before = ret_crc_fails;
    usb_before = usb_forward;
    ret_before = usb_return;
    video_skipped = 0;
    allow_gaps = 0;
    wait_us(us);
    $display("%t link: %s: %0d video, %0d audio, %0d usb forward, %0d usb return", $realtime, label,
             video_received - video_before, audio_received - audio_before, usb_forward - usb_before,
             usb_return - ret_before);
    check(video_received - video_before > 1000 && audio_received - audio_before > 8
          && usb_forward > usb_before && usb_return > ret_before && video_skipped == 0
          && marker_misses == misses_before && uncorrectable == uncorrectable_before
          && header_faults == faults_before && underruns == underruns_before && ret_crc_fails == crc_before
          && stat_locked && lock_confirm, label);
  endtask

  task automatic start_gaps();
    allow_gaps = 1;
    video_synced = 0;
    audio_synced = 0;
    usb_forward_synced = 0;
    usb_return_synced = 0;
  endtask

  real reset_us = 3.1;

  initial begin
    void'($value$plusargs("reset_us=%f", reset_us));
  end

  task automatic reset_domain(input string label, ref logic hold, input bit relock);
    bit ok;
    start_gaps();
    $display("%t link: reset %s", $realtime, label);
    hold = 1'b1;
    wait_us(reset_us);
    hold = 1'b0;
    if (relock) begin
      fork
        begin
          wait (!stat_locked);
        end
        begin
          wait_us(60.0);
        end
      join_any
      disable fork;
      if (stat_locked) begin
        error($sformatf("%s: lock kept", label));
      end
      wait_lock(label, ok);
    end
    wait_us(10.0);
    video_synced = 0;
    audio_synced = 0;
    usb_forward_synced = 0;
    usb_return_synced = 0;
    clean_run($sformatf("traffic after %s reset", label), 60.0);
  endtask

  initial begin
    bit ok;
    string capture;

    $display("%t link: start", $realtime);
    rst_pad_n = 1'b0;
    #(50.0);
    rst_pad_n = 1'b1;

    // First lock and the line format
    allow_gaps = 0;
    wait_lock("first", ok);
    check(ok && line_strays == 0 && line_breaks == 0, "first lock, idle words before the first marker");
    if ($value$plusargs("capture=%s", capture)) begin
      capture_file = $fopen(capture, "w");
      capture_left = 680 * 6;
    end
    clean_run("clean traffic", 80.0);

`ifdef LINK_REAL_FEC
    // Symbol errors that the decoder corrects
    begin
      int corrected_before;
      corrected_before = corrected;
      sparse_errors = 1;
      clean_run("traffic with correctable errors", 40.0);
      sparse_errors = 0;
      $display("%t link: %0d symbols corrected", $realtime, corrected - corrected_before);
      check(corrected - corrected_before > 20, "corrected symbols are counted");
    end
`endif

    // Lost codewords end the lock
    start_gaps();
    $display("%t link: corrupt one superframe", $realtime);
    corrupt_words = 680;
    wait_us(8.0);
    wait_lock("after corruption", ok);
    check(ok && lock_fails > 0 && uncorrectable >= 4, "lock fails on four uncorrectable codewords and returns");
    wait_us(10.0);
    video_synced = 0;
    audio_synced = 0;
    usb_forward_synced = 0;
    clean_run("traffic after corruption", 40.0);

    // Missing markers end the lock
    start_gaps();
    $display("%t link: drop markers", $realtime);
    begin
      int misses_before;
      misses_before = marker_misses;
      corrupt_markers = 1;
      wait_us(40.0);
      corrupt_markers = 0;
      check(marker_misses - misses_before >= 4 && !stat_locked, "four missed markers end the lock");
    end
    wait_lock("after missed markers", ok);
    wait_us(10.0);
    video_synced = 0;
    audio_synced = 0;
    usb_forward_synced = 0;
    clean_run("traffic after missed markers", 40.0);

    // A flat field in the marker's colour during a search
    $display("%t link: flat field in the marker colour", $realtime);
    flat_field = 20000;
    reset_domain("receive wide during a flat field", hold_rx_wide, 1);

    // Each domain's reset alone in mid-traffic
    reset_domain("transmit core", hold_tx_dp, 1);
    reset_domain("transmit wide", hold_tx_wide, 1);
    reset_domain("transmit return", hold_tx_ret, 0);
    reset_domain("receive core", hold_rx_dp, 1);
    reset_domain("receive wide", hold_rx_wide, 1);
    reset_domain("receive return", hold_rx_ret, 0);

    $display("%t link: %0d superframes on the line, %0d underruns, %0d restarts", $realtime, line_superframes,
             underruns, restarts);
    check(idle_faults == 0 && fiber_tx_oe == '1 && fiber_clk_oe && ret_data_oe == '1 && ret_clk_oe,
          "units in the other role stay quiet, enables follow role and OE");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Stop a hung run
  initial begin
    #(5.0e6);
    $display("link: FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
