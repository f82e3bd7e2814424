// Video path smoke test

`timescale 1ns / 1fs

module link_tb;

  localparam int V_ACTIVE = 6;
  localparam int V_FRONT = 2;
  localparam int V_SYNC = 2;
  localparam int V_BACK = 3;
  localparam int V_TOTAL = V_ACTIVE + V_FRONT + V_SYNC + V_BACK;
  localparam int LINK_DELAY = 1000;
  localparam real CORE_NS = 8.474;
  localparam real PIX_NS = 13.468;

  int          h_active = 1920;
  int          h_front = 88;
  int          h_sync = 44;
  int          h_back = 148;
  int          h_total = 2200;
  string       test_name;
  int          errors;
  int          frames;
  real         vcxo_pull;
  real         tx_period;
  real         rx_period;
  real         vcxo_level;

  logic        clk_core;
  logic        clk_tx_pix;
  logic        clk_rx_pix;
  logic        rst_tx_core_n;
  logic        rst_tx_pix_n;
  logic        rst_rx_core_n;
  logic        rst_rx_pix_n;

  logic [7:0]  loop_kp;
  logic [7:0]  loop_ki;
  logic [11:0] loop_setpoint;

  logic [23:0] pix_data_i;
  logic        pix_hs_i;
  logic        pix_vs_i;
  logic        pix_de_i;

  logic        in_wr_en;
  logic [8:0]  in_wr_addr;
  logic [24:0] in_wr_data;
  logic        in_rd_en;
  logic [8:0]  in_rd_addr;
  logic [31:0] in_rd_data;
  logic [9:0]  in_wr_gray;
  logic [9:0]  in_rd_gray;
  logic [1:0]  in_overflow_gray;
  logic [87:0] in_segments;
  logic [3:0]  in_segment_wr_gray;
  logic [3:0]  in_segment_rd_gray;
  logic        cnt_ingress_overflow;

  logic        vid_plan_req;
  logic [6:0]  vid_plan_cap;
  logic        vid_plan_ack;
  logic [6:0]  vid_plan_pix_a;
  logic [6:0]  vid_plan_run;
  logic [6:0]  vid_plan_pix_b;
  logic        vid_pop;
  logic [23:0] vid_word;

  logic [23:0] rx_vid_word;
  logic        rx_vid_is_run;
  logic        rx_vid_valid;

  logic        eg_wr_en0;
  logic        eg_wr_en1;
  logic [8:0]  eg_wr_addr;
  logic [24:0] eg_wr_data;
  logic        eg_rd_en0;
  logic        eg_rd_en1;
  logic [8:0]  eg_rd_addr;
  logic [31:0] eg_rd_data0;
  logic [31:0] eg_rd_data1;
  logic        written_req;
  logic [10:0] written_items;
  logic [16:0] written_clocks;
  logic        written_ack;
  logic [11:0] fill_held;
  logic [10:0] eg_rd_gray;
  logic [1:0]  underflow_gray;
  logic [11:0] stat_fill;
  logic        cnt_egress_overflow;
  logic        cnt_egress_underflow;
  logic        fill_reached;
  logic [11:0] fill;
  logic        running;
  logic [23:0] pix_data_o;
  logic        pix_hs_o;
  logic        pix_vs_o;
  logic        pix_de_o;
  logic        pix_oe;
  logic        vcxo_ctrl;

  // Video buffer handshakes
  logic        tx_core_up;
  logic        tx_core_down_seen;
  logic        rx_core_up;
  logic        rx_core_down_seen;

  // Transmit side
  fmx_vid_in u_vid_in (
    .clk           (clk_tx_pix),
    .rst_n         (rst_tx_pix_n),
    .rst_core_n    (rst_tx_core_n),
    .core_up       (tx_core_up),
    .core_down_seen (tx_core_down_seen),
    .role          (1'b0),
    .pix_data_i    (pix_data_i),
    .pix_hs_i      (pix_hs_i),
    .pix_vs_i      (pix_vs_i),
    .pix_de_i      (pix_de_i),
    .ram_wr_en     (in_wr_en),
    .ram_wr_addr   (in_wr_addr),
    .ram_wr_data   (in_wr_data),
    .wr_gray       (in_wr_gray),
    .rd_gray         (in_rd_gray),
    .segments        (in_segments),
    .segment_wr_gray (in_segment_wr_gray),
    .segment_rd_gray (in_segment_rd_gray),
    .overflow_gray   (in_overflow_gray)
  );

  fmx_ram_512x32 u_vid_ram (
    .a_clk   (clk_tx_pix),
    .a_rst_n (rst_tx_pix_n),
    .a_en    (in_wr_en),
    .a_we    (1'b1),
    .a_addr  (in_wr_addr),
    .a_wdata ({7'b0, in_wr_data}),
    .a_bm    ('1),
    .a_rdata (),
    .b_clk   (clk_core),
    .b_rst_n (rst_tx_core_n),
    .b_en    (in_rd_en),
    .b_we    (1'b0),
    .b_addr  (in_rd_addr),
    .b_wdata ('0),
    .b_bm    ('0),
    .b_rdata (in_rd_data)
  );

  fmx_vid_pack u_vid_pack (
    .clk                  (clk_core),
    .rst_n                (rst_tx_core_n),
    .pix_rst_n            (rst_tx_pix_n),
    .core_up              (tx_core_up),
    .core_down_seen       (tx_core_down_seen),
    .ram_rd_en            (in_rd_en),
    .ram_rd_addr          (in_rd_addr),
    .ram_rd_data          (in_rd_data[23:0]),
    .wr_gray              (in_wr_gray),
    .rd_gray              (in_rd_gray),
    .segments             (in_segments),
    .segment_wr_gray      (in_segment_wr_gray),
    .segment_rd_gray      (in_segment_rd_gray),
    .overflow_gray        (in_overflow_gray),
    .cnt_ingress_overflow (cnt_ingress_overflow),
    .vid_plan_req         (vid_plan_req),
    .vid_plan_cap         (vid_plan_cap),
    .vid_plan_ack         (vid_plan_ack),
    .vid_plan_pix_a       (vid_plan_pix_a),
    .vid_plan_run         (vid_plan_run),
    .vid_plan_pix_b       (vid_plan_pix_b),
    .vid_pop              (vid_pop),
    .vid_word             (vid_word)
  );

  // Receive side
  fmx_vid_unpack u_vid_unpack (
    .clk                  (clk_core),
    .rst_n                (rst_rx_core_n),
    .pix_rst_n            (rst_rx_pix_n),
    .core_up              (rx_core_up),
    .core_down_seen       (rx_core_down_seen),
    .rx_vid_word          (rx_vid_word),
    .rx_vid_is_run        (rx_vid_is_run),
    .rx_vid_valid         (rx_vid_valid),
    .ram0_wr_en           (eg_wr_en0),
    .ram1_wr_en           (eg_wr_en1),
    .ram_wr_addr          (eg_wr_addr),
    .ram_wr_data          (eg_wr_data),
    .written_req          (written_req),
    .written_items        (written_items),
    .written_clocks       (written_clocks),
    .written_ack          (written_ack),
    .fill_held            (fill_held),
    .rd_gray              (eg_rd_gray),
    .underflow_gray       (underflow_gray),
    .stat_fill            (stat_fill),
    .cnt_egress_overflow  (cnt_egress_overflow),
    .cnt_egress_underflow (cnt_egress_underflow)
  );

  fmx_ram_512x32 u_egress_ram0 (
    .a_clk   (clk_core),
    .a_rst_n (rst_rx_core_n),
    .a_en    (eg_wr_en0),
    .a_we    (1'b1),
    .a_addr  (eg_wr_addr),
    .a_wdata ({7'b0, eg_wr_data}),
    .a_bm    ('1),
    .a_rdata (),
    .b_clk   (clk_rx_pix),
    .b_rst_n (rst_rx_pix_n),
    .b_en    (eg_rd_en0),
    .b_we    (1'b0),
    .b_addr  (eg_rd_addr),
    .b_wdata ('0),
    .b_bm    ('0),
    .b_rdata (eg_rd_data0)
  );

  fmx_ram_512x32 u_egress_ram1 (
    .a_clk   (clk_core),
    .a_rst_n (rst_rx_core_n),
    .a_en    (eg_wr_en1),
    .a_we    (1'b1),
    .a_addr  (eg_wr_addr),
    .a_wdata ({7'b0, eg_wr_data}),
    .a_bm    ('1),
    .a_rdata (),
    .b_clk   (clk_rx_pix),
    .b_rst_n (rst_rx_pix_n),
    .b_en    (eg_rd_en1),
    .b_we    (1'b0),
    .b_addr  (eg_rd_addr),
    .b_wdata ('0),
    .b_bm    ('0),
    .b_rdata (eg_rd_data1)
  );

  fmx_vid_out u_vid_out (
    .clk            (clk_rx_pix),
    .rst_n          (rst_rx_pix_n),
    .rst_core_n     (rst_rx_core_n),
    .core_up        (rx_core_up),
    .core_down_seen (rx_core_down_seen),
    .role           (1'b1),
    .oe_pix         (1'b1),
    .ram0_rd_en     (eg_rd_en0),
    .ram1_rd_en     (eg_rd_en1),
    .ram_rd_addr    (eg_rd_addr),
    .ram0_rd_data   (eg_rd_data0[24:0]),
    .ram1_rd_data   (eg_rd_data1[24:0]),
    .written_req    (written_req),
    .written_items  (written_items),
    .written_clocks (written_clocks),
    .written_ack    (written_ack),
    .fill_held      (fill_held),
    .rd_gray        (eg_rd_gray),
    .underflow_gray (underflow_gray),
    .fill_reached   (fill_reached),
    .fill           (fill),
    .running        (running),
    .pix_data_o     (pix_data_o),
    .pix_hs_o       (pix_hs_o),
    .pix_vs_o       (pix_vs_o),
    .pix_de_o       (pix_de_o),
    .pix_oe         (pix_oe)
  );

  fmx_pixclk_loop u_loop (
    .clk           (clk_rx_pix),
    .rst_n         (rst_rx_pix_n),
    .role          (1'b1),
    .loop_kp       (loop_kp),
    .loop_ki       (loop_ki),
    .loop_setpoint (loop_setpoint),
    .fill          (fill),
    .running       (running),
    .fill_reached  (fill_reached),
    .vcxo_ctrl     (vcxo_ctrl)
  );

  // Run the clocks, the receive pixel clock from a VCXO model when vcxo_pull is set
  initial begin
    clk_core = 1'b0;
    forever begin
      #(CORE_NS / 2.0);
      clk_core = !clk_core;
    end
  end

  // A held pixel clock stays low and rises again at the release of its hold
  logic        tx_pix_hold;
  logic        rx_pix_hold;

  initial begin
    clk_tx_pix = 1'b0;
    #1.3;
    forever begin
      #(tx_period / 2.0);
      if (!clk_tx_pix && tx_pix_hold) begin
        wait (!tx_pix_hold);
      end
      clk_tx_pix = !clk_tx_pix;
    end
  end

  initial begin
    clk_rx_pix = 1'b0;
    #2.9;
    forever begin
      #(rx_period / 2.0);
      if (!clk_rx_pix && rx_pix_hold) begin
        wait (!rx_pix_hold);
      end
      clk_rx_pix = !clk_rx_pix;
    end
  end

  longint tx_edges;
  longint rx_edges;

  always @(posedge clk_tx_pix) begin
    tx_edges++;
  end

  always @(posedge clk_rx_pix) begin
    rx_edges++;
  end

  always @(posedge clk_rx_pix) begin
    if (vcxo_pull != 0.0) begin
      vcxo_level = vcxo_level + ((vcxo_ctrl ? 1.0 : 0.0) - vcxo_level) / 256.0;
      rx_period  = PIX_NS / (1.0 + vcxo_pull * (vcxo_level - 0.5));
    end
  end

  // Drive 1080p or 720p lines, a few a frame, from vertical sync on

  logic        random_source;
  int          gap_every;
  logic        segment_de;
  int          segment_left;
  logic        random_hs;
  logic        random_vs;
  int          src_x;
  int          src_y;
  int          src_cycle;
  int unsigned src_pixel_count;
  logic [26:0] src_entry [int];

  always @(negedge clk_tx_pix) begin
    logic        de;
    logic        hs;
    logic        vs;
    logic [23:0] rgb;
    de = src_y < V_ACTIVE && src_x < h_active;
    hs = src_x >= h_active + h_front && src_x < h_active + h_front + h_sync;
    vs = src_y >= V_ACTIVE + V_FRONT && src_y < V_ACTIVE + V_FRONT + V_SYNC;
    rgb = 24'($urandom);
    if (random_source) begin
      if (segment_left == 0) begin
        segment_de   = !segment_de;
        segment_left = $urandom_range(0, 15) == 0 ? $urandom_range(1, 3) : segment_de ? $urandom_range(1, 300) : $urandom_range(1, 200);
      end
      segment_left--;
      if ($urandom_range(0, 49) == 0) begin
        random_hs = 1'($urandom);
        random_vs = 1'($urandom);
      end
      de = segment_de;
      hs = random_hs;
      vs = random_vs;
    end
    if (gap_every != 0 && de && src_x % gap_every == gap_every - 1) begin
      de = 1'b0;
    end
    if (de && src_y == 1 && src_x < 256) begin
      rgb = {16'b0, 8'(src_x)};
    end else if (de && src_y == 1 && src_x < 512) begin
      rgb = 24'hFFFFFF;
    end else if (de) begin
      rgb = {1'b1, 23'(src_pixel_count)};
      src_pixel_count++;
    end
    pix_de_i <= de;
    pix_hs_i <= hs;
    pix_vs_i <= vs;
    pix_data_i <= rgb;
    src_entry[src_cycle] = {de, vs, hs, rgb};
    if (src_entry.exists(src_cycle - 8)) begin
      src_entry.delete(src_cycle - 8);
    end
    src_cycle++;
    src_x++;
    if (src_x == h_total) begin
      src_x = 0;
      src_y++;
      if (src_y == V_TOTAL) begin
        src_y = 0;
        frames++;
      end
    end
  end

  // Record the captured entries as the expected stream

  logic [26:0] expected [$];
  int          expected_base;
  int          pixel_index [logic [23:0]];
  logic        last_hs;
  logic        last_vs;

  always @(posedge clk_tx_pix) begin
    logic [26:0] entry;
    if (u_vid_in.next_valid) begin
      entry = {u_vid_in.next_de, u_vid_in.next_vs, u_vid_in.next_hs, u_vid_in.next_rgb};
      if (!src_entry.exists(src_cycle - 2) || entry != src_entry[src_cycle - 2]) begin
        errors++;
        $display("ERROR captured entry %h does not match the source", entry);
      end
      if (entry[26]) begin
        entry[25] = last_vs;
        entry[24] = last_hs;
        if (pixel_index.exists(entry[23:0])) begin
          pixel_index[entry[23:0]] = -1;
        end else begin
          pixel_index[entry[23:0]] = expected_base + expected.size();
        end
      end else begin
        last_vs = entry[25];
        last_hs = entry[24];
        entry[23:0] = '0;
      end
      expected.push_back(entry);
    end
  end

  // Model the multiplexer, a plan each 85-cycle codeword slot

  typedef struct {
    int pix_a;
    int run;
    int pix_b;
  } plan_t;

  typedef struct {
    logic        is_run;
    logic [23:0] word;
    longint      due;
  } item_t;

  longint      core_cycle;
  int          slot_timer;
  int          codeword;
  int          ack_wait;
  logic        waiting_ack;
  int          plan_cap;
  plan_t       plans [$];
  int          token_in_plan;
  item_t       link [$];
  int          plans_made;
  int          plans_early;
  int          tokens_sent;
  int          runs_sent;
  int          max_ack_wait;
  int          pop_hold;
  logic        mux_pause;
  logic        line_rate;
  logic        block_delivery;
  logic        direct_rx;
  item_t       direct_items [$];

  always @(posedge clk_core) begin
    core_cycle++;
  end

  always @(posedge clk_core or negedge rst_tx_core_n) begin
    if (!rst_tx_core_n) begin
      vid_plan_req  <= 1'b0;
      vid_plan_cap  <= '0;
      vid_pop       <= 1'b0;
      slot_timer    = 0;
      waiting_ack   = 1'b0;
      plans.delete();
      token_in_plan = 0;
      pop_hold      = 0;
    end else begin
      plan_t current;
      int    position;
      logic  want_pop;

      // Take the token popped in the last cycle
      if (vid_pop) begin
        item_t item;
        current  = plans[0];
        position = token_in_plan;
        item.is_run = position >= current.pix_a && position < current.pix_a + current.run;
        item.word   = vid_word;
        item.due    = core_cycle + LINK_DELAY + (block_delivery ? 15 * (3 - codeword % 4) : 0);
        if (item.is_run && item.word[23:8] != '0) begin
          errors++;
          $display("ERROR run token %h has bits above the run fields", item.word);
        end
        link.push_back(item);
        tokens_sent++;
        runs_sent += int'(item.is_run);
        token_in_plan++;
        if (token_in_plan == current.pix_a + current.run + current.pix_b) begin
          void'(plans.pop_front());
          token_in_plan = 0;
          pop_hold = $urandom_range(0, 3) == 0 ? $urandom_range(0, 60) : 0;
        end
      end

      // Ask for a plan at each slot start, sometimes before the last plan is drained
      vid_plan_req <= 1'b0;
      if (slot_timer == 0 && !waiting_ack && !mux_pause) begin
        plan_cap = ((codeword % 8) == 0 ? 76 : 78) - (random_source ? $urandom_range(0, 30) : $urandom_range(0, 3));
        if (line_rate) begin
          plan_cap = (codeword % 8) == 0 ? 73 : 74;
        end
        vid_plan_req <= 1'b1;
        vid_plan_cap <= 7'(plan_cap);
        waiting_ack = 1'b1;
        ack_wait    = 0;
        plans_early += int'(plans.size() != 0);
      end else if (waiting_ack && vid_plan_ack) begin
        plan_t plan;
        plan.pix_a = vid_plan_pix_a;
        plan.run   = vid_plan_run;
        plan.pix_b = vid_plan_pix_b;
        if (plan.pix_a + plan.run + plan.pix_b > plan_cap) begin
          errors++;
          $display("ERROR plan %0d+%0d+%0d exceeds the cap %0d", plan.pix_a, plan.run, plan.pix_b, plan_cap);
        end
        if (ack_wait > max_ack_wait) begin
          max_ack_wait = ack_wait;
        end
        if (plan.pix_a + plan.run + plan.pix_b != 0) begin
          plans.push_back(plan);
        end
        plans_made++;
        waiting_ack = 1'b0;
      end else if (waiting_ack) begin
        ack_wait++;
        if (ack_wait > 8) begin
          errors++;
          $display("ERROR no plan answer within 8 cycles");
          waiting_ack = 1'b0;
        end
      end
      slot_timer = (slot_timer == (line_rate ? 99 : 84)) ? 0 : slot_timer + 1;
      codeword += int'(slot_timer == 0);

      // Pop planned tokens with a few bubbles
      if (pop_hold != 0) begin
        pop_hold--;
      end
      want_pop = plans.size() != 0 && pop_hold == 0 && !mux_pause && $urandom_range(0, 7) != 0;
      vid_pop <= want_pop;
    end
  end

  // Deliver items after the link delay, or the test's own items, one a cycle
  always @(posedge clk_core) begin
    if (direct_rx && direct_items.size() != 0) begin
      item_t item;
      item = direct_items.pop_front();
      rx_vid_valid  <= 1'b1;
      rx_vid_is_run <= item.is_run;
      rx_vid_word   <= item.word;
    end else if (!direct_rx && link.size() != 0 && link[0].due <= core_cycle) begin
      item_t item;
      item = link.pop_front();
      rx_vid_valid  <= 1'b1;
      rx_vid_is_run <= item.is_run;
      rx_vid_word   <= item.word;
    end else begin
      rx_vid_valid  <= 1'b0;
      rx_vid_is_run <= 1'b0;
      rx_vid_word   <= '0;
    end
  end

  // Lock to a known pixel, then compare every entry

  typedef enum {SEARCH, LOCKED} check_state_t;

  check_state_t check_state;
  realtime     search_from;
  int          check_index;
  int          matched;
  int          mismatches;
  int          replaced;
  logic        allow_replaced;
  int          lock_count;

  always @(negedge clk_rx_pix) begin
    logic [26:0] seen;
    seen = {pix_de_o, pix_vs_o, pix_hs_o, pix_data_o};
    if (check_state == SEARCH) begin
      if ($realtime >= search_from && pix_de_o && pixel_index.exists(pix_data_o) && pixel_index[pix_data_o] >= 0) begin
        check_index = pixel_index[pix_data_o] + 1;
        check_state = LOCKED;
        lock_count++;
        $display("[%0t] output locked to input entry %0d", $realtime, check_index - 1);
      end
    end else if (check_index - expected_base >= expected.size()) begin
      mismatches++;
      if (mismatches < 5) begin
        $display("ERROR output %h at %0t runs ahead of the input", seen, $realtime);
      end
    end else if (allow_replaced && seen == {!expected[check_index - expected_base][26],
                                            expected[check_index - expected_base][25:24], 24'h000000}) begin
      replaced++;
      check_index++;
    end else if (seen != expected[check_index - expected_base]) begin
      mismatches++;
      if (mismatches < 5) begin
        $display("ERROR output %h at %0t, expected %h (entry %0d)", seen, $realtime,
                 expected[check_index - expected_base], check_index);
      end
      check_index++;
    end else begin
      matched++;
      check_index++;
    end
  end

  // Trim the expected stream behind the checker
  always @(posedge clk_tx_pix) begin
    if (check_state == LOCKED && check_index - expected_base > 20000) begin
      for (int i = 0; i < 10000; i++) begin
        void'(expected.pop_front());
      end
      expected_base += 10000;
    end
  end

  // Average the fill by output line

  longint      line_fill_sum;
  int          line_length;
  logic        line_active;
  logic        hs_before;
  real         active_fill_sum;
  real         blank_fill_sum;
  int          active_lines;
  int          blank_lines;
  int          fill_min;
  int          fill_max;
  longint      line_items_sum;
  real         active_items_sum;
  real         blank_items_sum;
  logic        measuring;

  always @(negedge clk_rx_pix) begin
    line_fill_sum  += fill;
    line_items_sum += longint'(11'(u_vid_out.items_seen - u_vid_out.rd_ptr)) + longint'(u_vid_out.item_count);
    line_length++;
    line_active |= pix_de_o;
    if (measuring && running) begin
      fill_min = (fill < fill_min) ? fill : fill_min;
      fill_max = (fill > fill_max) ? fill : fill_max;
    end
    if (pix_hs_o && !hs_before) begin
      if (measuring && line_length == h_total) begin
        if (line_active) begin
          active_fill_sum  += real'(line_fill_sum) / line_length;
          active_items_sum += real'(line_items_sum) / line_length;
          active_lines++;
        end else begin
          blank_fill_sum  += real'(line_fill_sum) / line_length;
          blank_items_sum += real'(line_items_sum) / line_length;
          blank_lines++;
        end
      end
      line_fill_sum  = 0;
      line_items_sum = 0;
      line_length    = 0;
      line_active    = 1'b0;
    end
    hs_before = pix_hs_o;
  end

  // Model the loop with its stated latency

  logic signed [20:0] model_proportional;
  logic signed [20:0] model_step;
  logic signed [33:0] model_integral;
  logic [16:0]        model_duty;
  logic [15:0]        model_sigma;
  logic               model_vcxo;
  int                 model_errors;
  int                 model_checks;

  always @(posedge clk_rx_pix or negedge rst_rx_pix_n) begin
    if (!rst_rx_pix_n) begin
      model_proportional <= '0;
      model_step         <= '0;
      model_integral     <= '0;
      model_duty         <= 17'h08000;
      model_sigma        <= '0;
      model_vcxo         <= 1'b0;
    end else begin
      logic signed [12:0] error;
      logic signed [34:0] sum;
      logic signed [24:0] duty;
      logic [16:0]        carry_sum;
      error = $signed({1'b0, fill}) - $signed({1'b0, u_loop.setpoint});
      if (running) begin
        model_proportional <= $signed({1'b0, u_loop.kp}) * error;
        model_step         <= $signed({1'b0, u_loop.ki}) * error;
      end else begin
        model_proportional <= '0;
        model_step         <= '0;
      end
      sum = 35'(model_integral) + 35'(model_step);
      if (sum > 35'sh1_FFFF_FFFF) begin
        sum = 35'sh1_FFFF_FFFF;
      end
      if (sum < -35'sh1_FFFF_FFFF) begin
        sum = -35'sh1_FFFF_FFFF;
      end
      model_integral <= 34'(sum);
      duty = 25'sd32768 + (25'(model_proportional) <<< 3) + 25'(model_integral >>> 18);
      model_duty  <= (duty < 0) ? 17'h00000 : (duty > 25'sd65536) ? 17'h10000 : duty[16:0];
      carry_sum = {1'b0, model_sigma} + model_duty;
      model_sigma <= carry_sum[15:0];
      model_vcxo  <= carry_sum[16];
    end
  end

  always @(negedge clk_rx_pix) begin
    if (rst_rx_pix_n) begin
      model_checks++;
      if (vcxo_ctrl != model_vcxo) begin
        model_errors++;
        if (model_errors < 4) begin
          $display("ERROR vcxo_ctrl %b at %0t, model %b", vcxo_ctrl, $realtime, model_vcxo);
        end
      end
    end
  end

  // Count edges of the control pin
  int vcxo_edges;

  always @(vcxo_ctrl) begin
    vcxo_edges++;
  end

  // Measure pixel clocks from each sample, the edge at which the request synchronizer's first flop takes a new
  // level, to the fill register that shows its totals

  typedef struct {
    longint      at;
    logic [16:0] clocks;
  } sample_t;

  sample_t     samples [$];
  int          sample_next;
  logic        stage1_before;
  logic        ack_before;
  int          sample_fill_min;
  int          sample_fill_max;
  int          sample_count;

  always @(negedge clk_rx_pix) begin
    if (!rst_rx_pix_n || !u_vid_out.core_alive) begin
      samples.delete();
      sample_next = 0;
    end else begin
      if (u_vid_out.u_req_sync.stage1_q != stage1_before) begin
        sample_t sample;
        sample.at     = rx_edges;
        sample.clocks = written_clocks;
        samples.push_back(sample);
      end
      if (u_vid_out.written_ack != ack_before && sample_next < samples.size()) begin
        int clocks;
        clocks = int'(rx_edges - samples[sample_next].at) + 1;
        sample_next++;
        sample_count++;
        sample_fill_min = (clocks < sample_fill_min) ? clocks : sample_fill_min;
        sample_fill_max = (clocks > sample_fill_max) ? clocks : sample_fill_max;
      end
      if (samples.size() > 64) begin
        void'(samples.pop_front());
        sample_next--;
      end
    end
    stage1_before = u_vid_out.u_req_sync.stage1_q;
    ack_before    = u_vid_out.written_ack;
  end

  // Time the output lines and frames

  longint      hs_last;
  longint      vs_last;
  logic        hs_seen;
  logic        vs_seen;
  int          hs_periods;
  int          hs_wrong;
  int          vs_periods;
  int          vs_wrong;

  always @(negedge clk_rx_pix) begin
    if (!running || check_state != LOCKED) begin
      hs_last = 0;
      vs_last = 0;
    end else begin
      if (pix_hs_o && !hs_seen) begin
        if (hs_last != 0) begin
          hs_periods++;
          hs_wrong += int'(rx_edges - hs_last != h_total);
        end
        hs_last = rx_edges;
      end
      if (pix_vs_o && !vs_seen) begin
        if (vs_last != 0) begin
          vs_periods++;
          vs_wrong += int'(rx_edges - vs_last != h_total * V_TOTAL);
        end
        vs_last = rx_edges;
      end
    end
    hs_seen = pix_hs_o;
    vs_seen = pix_vs_o;
  end

  // Feed the egress side directly at the output rate, and time a burst from its egress write to vcxo_ctrl

  logic        feeding;
  real         feed_phase;
  int          feed_skip;
  logic        burst_armed;
  logic        burst_written;
  longint      burst_write_edge;
  logic [16:0] burst_total;
  int          write_to_pin_min;
  int          write_to_pin_max;
  real         write_to_pin_sum;
  int          sample_to_pin_min;
  int          sample_to_pin_max;
  int          bursts;

  always @(posedge clk_core) begin
    if (feeding) begin
      item_t item;
      feed_phase += CORE_NS / PIX_NS;
      if (feed_phase >= 1.0) begin
        feed_phase -= 1.0;
        if (feed_skip > 0) begin
          feed_skip--;
        end else begin
          item.is_run = 1'b0;
          item.word   = 24'h8000C0;
          direct_items.push_back(item);
        end
      end
    end
    if (burst_armed && (eg_wr_en0 || eg_wr_en1) && eg_wr_data[24] && eg_wr_data[5:0] == 6'd63) begin
      burst_armed      = 1'b0;
      burst_written    = 1'b1;
      burst_write_edge = rx_edges;
      burst_total      = u_vid_unpack.wr_clocks;
    end
  end

  always @(negedge clk_rx_pix) begin
    if (burst_written && vcxo_ctrl) begin
      int write_to_pin;
      int sample_to_pin;
      burst_written = 1'b0;
      bursts++;
      write_to_pin  = int'(rx_edges - burst_write_edge);
      sample_to_pin = -1;
      foreach (samples[index]) begin
        if (sample_to_pin < 0 && $signed(samples[index].clocks - burst_total) >= 0) begin
          sample_to_pin = int'(rx_edges - samples[index].at);
        end
      end
      write_to_pin_min  = (write_to_pin < write_to_pin_min) ? write_to_pin : write_to_pin_min;
      write_to_pin_max  = (write_to_pin > write_to_pin_max) ? write_to_pin : write_to_pin_max;
      write_to_pin_sum += write_to_pin;
      sample_to_pin_min = (sample_to_pin < sample_to_pin_min) ? sample_to_pin : sample_to_pin_min;
      sample_to_pin_max = (sample_to_pin > sample_to_pin_max) ? sample_to_pin : sample_to_pin_max;
    end
  end

  // Count events and check idle ports in reset

  int ingress_overflows;
  int egress_overflows;
  int egress_underflows;
  int idle_violations;

  always @(posedge clk_core) begin
    ingress_overflows += int'(cnt_ingress_overflow);
    egress_overflows  += int'(cnt_egress_overflow);
    egress_underflows += int'(cnt_egress_underflow);
  end

  int tx_core_reset_age;
  int rx_pix_reset_age;
  int tx_pix_reset_age;
  int rx_core_reset_age;

  always @(posedge clk_tx_pix) begin
    tx_core_reset_age = rst_tx_core_n ? 0 : tx_core_reset_age + 1;
    if (tx_core_reset_age > 4 && in_wr_en) begin
      idle_violations++;
      $display("ERROR ingress written while the core side is in reset");
    end
  end

  always @(posedge clk_core) begin
    tx_pix_reset_age = rst_tx_pix_n ? 0 : tx_pix_reset_age + 1;
    rx_pix_reset_age = rst_rx_pix_n ? 0 : rx_pix_reset_age + 1;
    if (tx_pix_reset_age > 4 && in_rd_en) begin
      idle_violations++;
      $display("ERROR ingress read while the pixel side is in reset");
    end
    if (rx_pix_reset_age > 4 && (eg_wr_en0 || eg_wr_en1)) begin
      idle_violations++;
      $display("ERROR egress written while the pixel side is in reset");
    end
  end

  always @(posedge clk_rx_pix) begin
    rx_core_reset_age = rst_rx_core_n ? 0 : rx_core_reset_age + 1;
    if (rx_core_reset_age > 4 && (eg_rd_en0 || eg_rd_en1 || pix_de_o)) begin
      idle_violations++;
      $display("ERROR egress read or output while the core side is in reset");
    end
  end

  // Judge each pixel side's report against the latest reset of its core side
  link_tb_report u_rx_report (
    .clk_pix        (clk_rx_pix),
    .rst_core_n     (rst_rx_core_n),
    .core_up        (rx_core_up),
    .core_down_seen (rx_core_down_seen)
  );

  link_tb_report u_tx_report (
    .clk_pix        (clk_tx_pix),
    .rst_core_n     (rst_tx_core_n),
    .core_up        (tx_core_up),
    .core_down_seen (tx_core_down_seen)
  );

  // Check the egress core side against its report, and that no entry is written again before it is read
  // The flops seen here changed at the last core edge, so a report that the writer could have used is at least
  // three core cycles old. Pending entries are dropped when the core side comes up and at the end of a pixel reset,
  // because the pixel side never reads them after that.

  logic        core_up_before;
  logic        written_req_before;
  logic        entry_pending [1024];
  int          stale_ups;
  int          stale_writes;
  int          stale_handovers;
  int          stale_shown;
  int          overwrites;
  int          egress_writes;
  int          egress_reads;

  always @(negedge rst_rx_core_n) begin
    stale_shown = 0;
  end

  always @(posedge rst_rx_pix_n) begin
    entry_pending = '{default: 1'b0};
  end

  always @(posedge clk_core) begin
    logic reported;
    reported = u_rx_report.fresh && $realtime - u_rx_report.fresh_at >= 3.0 * CORE_NS;

    // Core side up, writes and totals
    if (rx_core_up && !core_up_before) begin
      entry_pending = '{default: 1'b0};
      if (!reported) begin
        stale_ups++;
        errors++;
        $display("ERROR [%0t] egress core side up on a report from before its reset", $realtime);
      end
    end
    if ((eg_wr_en0 || eg_wr_en1) && !reported) begin
      stale_writes++;
      errors++;
      if (stale_shown++ == 0) begin
        $display("ERROR [%0t] egress entry %0d written before a report made after the reset", $realtime,
                 {eg_wr_en1, eg_wr_addr});
      end
    end
    if (rst_rx_core_n && written_req != written_req_before && !reported) begin
      stale_handovers++;
      errors++;
      if (stale_shown++ == 0) begin
        $display("ERROR [%0t] egress total of %0d items handed over before a report made after the reset",
                 $realtime, written_items);
      end
    end

    // Entries written and not yet read
    if (eg_wr_en0 || eg_wr_en1) begin
      egress_writes++;
      if (entry_pending[{eg_wr_en1, eg_wr_addr}]) begin
        overwrites++;
        errors++;
        if (overwrites < 5) begin
          $display("ERROR [%0t] egress entry %0d written again before it was read", $realtime,
                   {eg_wr_en1, eg_wr_addr});
        end
      end
      entry_pending[{eg_wr_en1, eg_wr_addr}] = 1'b1;
    end

    core_up_before     = rx_core_up;
    written_req_before = written_req;
  end

  always @(posedge clk_rx_pix) begin
    if (eg_rd_en0 || eg_rd_en1) begin
      egress_reads++;
      entry_pending[{eg_rd_en1, eg_rd_addr}] = 1'b0;
    end
  end

  // Check that the ingress core side comes up and reads only on a report made after its reset

  logic        tx_core_up_before;
  int          ingress_stale_ups;
  int          ingress_stale_reads;
  int          ingress_reads;
  int          ingress_shown;

  always @(negedge rst_tx_core_n) begin
    ingress_shown = 0;
  end

  always @(posedge clk_core) begin
    logic reported;
    reported = u_tx_report.fresh && $realtime - u_tx_report.fresh_at >= 3.0 * CORE_NS;
    if (tx_core_up && !tx_core_up_before && !reported) begin
      ingress_stale_ups++;
      errors++;
      $display("ERROR [%0t] ingress core side up on a report from before its reset", $realtime);
    end
    if (in_rd_en) begin
      ingress_reads++;
      if (!reported) begin
        ingress_stale_reads++;
        errors++;
        if (ingress_shown++ == 0) begin
          $display("ERROR [%0t] ingress entry %0d read before a report made after the reset", $realtime,
                   in_rd_addr);
        end
      end
    end
    tx_core_up_before = tx_core_up;
  end

  // Offer the egress writer an item every core cycle
  logic        streaming;
  int          stream_count;

  always @(posedge clk_core) begin
    if (streaming && direct_items.size() < 4) begin
      item_t item;
      item.is_run = 1'b0;
      item.word   = {1'b1, 23'(stream_count)};
      stream_count++;
      direct_items.push_back(item);
    end
  end

  // Run a scenario

  task automatic wait_frames(input int count);
    int target;
    target = frames + count;
    while (frames < target) begin
      @(posedge clk_tx_pix);
    end
  endtask

  task automatic check(input string what, input logic ok);
    if (!ok) begin
      errors++;
      $display("ERROR %s", what);
    end
  endtask

  task automatic pulse_reset(input string name);
    $display("[%0t] %s reset", $realtime, name);
    check_state = SEARCH;
    search_from = $realtime + 43000.0;
    if (name == "tx pixel") begin
      @(posedge vid_plan_ack);
      $display("[%0t] plan answered, outstanding %0d", $realtime, u_vid_pack.outstanding);
    end
    case (name)
      "tx pixel": rst_tx_pix_n = 1'b0;
      "tx core": rst_tx_core_n = 1'b0;
      "rx pixel": rst_rx_pix_n = 1'b0;
      default: rst_rx_core_n = 1'b0;
    endcase
    #3000;
    rst_tx_pix_n  = 1'b1;
    rst_tx_core_n = 1'b1;
    rst_rx_pix_n  = 1'b1;
    rst_rx_core_n = 1'b1;
  endtask

  task automatic report();
    real active_fill;
    real blank_fill;
    active_fill = active_lines != 0 ? active_fill_sum / active_lines : 0.0;
    blank_fill  = blank_lines != 0 ? blank_fill_sum / blank_lines : 0.0;
    $display("  plans %0d (%0d early), worst answer %0d cycles, tokens %0d, runs %0d",
             plans_made, plans_early, max_ack_wait, tokens_sent, runs_sent);
    $display("  output entries matched %0d, replaced %0d, mismatched %0d, locks %0d", matched, replaced, mismatches,
             lock_count);
    $display("  output lines %0d (%0d of another length), frames %0d (%0d of another length)",
             hs_periods, hs_wrong, vs_periods, vs_wrong);
    $display("  fill by line: active %0.1f, blanking %0.1f pixel clocks (%0d and %0d lines), range %0d to %0d",
             active_fill, blank_fill, active_lines, blank_lines, fill_min, fill_max);
    $display("  items by line: active %0.1f, blanking %0.1f",
             active_lines != 0 ? active_items_sum / active_lines : 0.0,
             blank_lines != 0 ? blank_items_sum / blank_lines : 0.0);
    $display("  loop model %0d checks, %0d mismatches; sample to fill register %0d to %0d pixel clocks (%0d samples)",
             model_checks, model_errors, sample_fill_min, sample_fill_max, sample_count);
    $display("  counts: ingress overflow %0d, egress overflow %0d, egress underflow %0d",
             ingress_overflows, egress_overflows, egress_underflows);
  endtask

  // Stop a pixel clock just after its core side comes up and reset the core side inside the stop
  task automatic stop_around_reset(input logic egress, input int stop, input int back, output logic fault);
    int errors_before;
    int reads_before;

    // Restart the core side with the pixel clock running
    @(posedge clk_core);
    #1;
    set_core_reset(egress, 1'b0);
    #1us;
    @(posedge clk_core);
    #1;
    set_core_reset(egress, 1'b1);
    wait (egress ? rx_core_up : tx_core_up);

    // Stop the pixel clock a few edges after the core side comes up
    repeat (stop) begin
      if (egress) begin
        @(posedge clk_rx_pix);
      end else begin
        @(posedge clk_tx_pix);
      end
    end
    rx_pix_hold = egress;
    tx_pix_hold = !egress;
    errors_before = errors;

    // Reset the core side while the pixel clock is stopped
    repeat (3) begin
      @(posedge clk_core);
    end
    #1;
    set_core_reset(egress, 1'b0);
    repeat (8) begin
      @(posedge clk_core);
    end
    #1;
    set_core_reset(egress, 1'b1);

    // Start the pixel clock again between core edges and wait for reads
    #(back * CORE_NS + CORE_NS / 2.0 - 1.0);
    rx_pix_hold = 1'b0;
    tx_pix_hold = 1'b0;
    reads_before = egress ? egress_reads : ingress_reads;
    #3us;
    if (egress) begin
      check("egress reads did not resume", rx_core_up && egress_reads > reads_before);
    end else begin
      check("ingress reads did not resume", tx_core_up && ingress_reads > reads_before);
    end
    fault = errors != errors_before;
    $display("  stop %0d pixel clocks after core_up, return %0d core cycles after the reset: %s", stop, back,
             fault ? "fault" : "clean");
  endtask

  task automatic set_core_reset(input logic egress, input logic level);
    if (egress) begin
      rst_rx_core_n = level;
    end else begin
      rst_tx_core_n = level;
    end
  endtask

  int setpoint_arg;
  int range_setpoints [2] = '{162, 908};
  int stop_edges [4] = '{1, 2, 3, 4};
  int return_cycles [4] = '{0, 1, 2, 6};

  initial begin
    errors = 0;
    frames = 0;
    vcxo_pull = 0.0;
    vcxo_level = 0.5;
    tx_period = PIX_NS;
    rx_period = PIX_NS;
    src_x = 0;
    src_y = V_ACTIVE + V_FRONT;
    check_state = SEARCH;
    search_from = 0.0;
    random_source = 1'b0;
    gap_every = 0;
    mux_pause = 1'b0;
    line_rate = 1'b0;
    block_delivery = 1'b0;
    direct_rx = 1'b0;
    allow_replaced = 1'b0;
    feeding = 1'b0;
    streaming = 1'b0;
    tx_pix_hold = 1'b0;
    rx_pix_hold = 1'b0;
    feed_phase = 0.0;
    feed_skip = 0;
    burst_armed = 1'b0;
    burst_written = 1'b0;
    sample_fill_min = 1000;
    write_to_pin_min = 1000;
    sample_to_pin_min = 1000;
    segment_de = 1'b0;
    segment_left = 0;
    fill_min = 4095;
    fill_max = 0;
    measuring = 1'b0;
    loop_kp = 8'h10;
    loop_ki = 8'h08;
    loop_setpoint = 12'd512;
    rx_vid_valid = 1'b0;
    rst_tx_core_n = 1'b0;
    rst_tx_pix_n = 1'b0;
    rst_rx_core_n = 1'b0;
    rst_rx_pix_n = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "round_trip";
    end
    if ($value$plusargs("setpoint=%d", setpoint_arg)) begin
      loop_setpoint = 12'(setpoint_arg);
    end
    if (test_name == "range_720p") begin
      h_active = 1280;
      h_front  = 110;
      h_sync   = 40;
      h_back   = 220;
      h_total  = 1650;
    end
    line_rate = test_name == "glitch" || test_name == "range" || test_name == "range_720p";
    block_delivery = line_rate;
    allow_replaced = test_name == "glitch";
    if (test_name == "glitch") begin
      gap_every = 64;
    end
    if (test_name == "loop") begin
      vcxo_pull = 0.1;
      tx_period = PIX_NS / 1.002;
      loop_kp = 8'd4;
      loop_ki = 8'd255;
    end
    $timeformat(-6, 1, " us", 0);
    $display("[%0t] test %s", $realtime, test_name);

    #200;
    if (test_name != "latency") begin
      rst_tx_core_n = 1'b1;
      rst_tx_pix_n = 1'b1;
    end
    rst_rx_core_n = 1'b1;
    rst_rx_pix_n = 1'b1;

    if (test_name == "round_trip") begin
      wait_frames(1);
      $display("[%0t] steady state, measuring", $realtime);
      measuring = 1'b1;
      wait_frames(3);
      report();
      check("output mismatches", mismatches == 0);
      check("too few entries checked", matched > 2 * V_TOTAL * h_total);
      check("fill differs between active and blanking lines",
            active_lines > 0 && blank_lines > 0 &&
            (active_fill_sum / active_lines - blank_fill_sum / blank_lines) < 64.0 &&
            (blank_fill_sum / blank_lines - active_fill_sum / active_lines) < 64.0);
      check("fill left the band around the setpoint", fill_min > 256 && fill_max < 900);
      check("underflow or overflow", ingress_overflows + egress_overflows + egress_underflows == 0);
      check("loop output differs from the model", model_errors == 0 && model_checks > 50000);
      check("sample not in the fill register three pixel clocks later",
            sample_count > 100 && sample_fill_min == 3 && sample_fill_max == 3);
      check("stat_fill not reported", stat_fill > 12'd256 && stat_fill < 12'd900);
    end else if (test_name == "loop") begin
      longint tx_start;
      longint rx_start;
      real    ratio;
      wait_frames(5);
      $display("[%0t] loop settled, measuring", $realtime);
      measuring = 1'b1;
      tx_start = tx_edges;
      rx_start = rx_edges;
      wait_frames(3);
      ratio = real'(rx_edges - rx_start) / real'(tx_edges - tx_start);
      report();
      $display("  receive pixel clocks per transmit pixel clock %0.6f, source offset %0.6f", ratio, PIX_NS / tx_period);
      check("output mismatches", mismatches == 0);
      check("fill left the band around the setpoint", fill_min > 400 && fill_max < 624);
      check("underflow or overflow", ingress_overflows + egress_overflows + egress_underflows == 0);
      check("receive clock does not follow", ratio > 0.9999 && ratio < 1.0001);
    end else if (test_name == "stress") begin
      random_source = 1'b1;
      wait_frames(4);
      report();
      check("output mismatches", mismatches == 0);
      check("too few entries checked", matched > 2 * V_TOTAL * h_total);
      check("underflow or overflow", ingress_overflows + egress_overflows + egress_underflows == 0);
    end else if (test_name == "overload") begin
      wait_frames(2);
      $display("[%0t] multiplexer pauses, setpoint raised to 4095", $realtime);
      measuring = 1'b1;
      mux_pause = 1'b1;
      loop_setpoint = 12'd4095;
      loop_kp = 8'd255;
      loop_ki = 8'd255;
      check_state = SEARCH;
      search_from = 1.0e12;
      #60us;
      mux_pause = 1'b0;
      wait_frames(2);
      report();
      check("ingress overflow not counted", ingress_overflows > 0);
      check("egress overflow not counted", egress_overflows > 0);
      check("egress underflow not counted", egress_underflows > 0);
      check("output started above the buffer's reach", !running);
      $display("[%0t] setpoint back to 512, pixel domain restarted", $realtime);
      loop_setpoint = 12'd512;
      loop_kp = 8'h10;
      loop_ki = 8'h08;
      #1us;
      pulse_reset("rx pixel");
      search_from = $realtime + 100000.0;
      mismatches = 0;
      matched = 0;
      wait_frames(3);
      report();
      check("output mismatches after recovery", mismatches == 0);
      check("too few entries checked after recovery", matched > V_TOTAL * h_total);
    end else if (test_name == "saturate") begin
      wait_frames(2);
      $display("[%0t] gains at 255, setpoint 100", $realtime);
      loop_kp = 8'd255;
      loop_ki = 8'd255;
      loop_setpoint = 12'd100;
      while (u_loop.integral != 34'sh1_FFFF_FFFF && frames < 12) begin
        @(posedge clk_rx_pix);
      end
      check("integral did not reach its upper limit", u_loop.integral == 34'sh1_FFFF_FFFF);
      check("duty not at its upper rail", u_loop.duty == 17'h10000 && vcxo_ctrl);
      vcxo_edges = 0;
      #100us;
      check("vcxo_ctrl toggles at the upper rail", vcxo_edges == 0);
      $display("[%0t] integral at its upper limit, setpoint 4000", $realtime);
      loop_setpoint = 12'd4000;
      while (u_loop.integral != -34'sh1_FFFF_FFFF && frames < 14) begin
        @(posedge clk_rx_pix);
      end
      check("integral did not reach its lower limit", u_loop.integral == -34'sh1_FFFF_FFFF);
      check("duty not at its lower rail", u_loop.duty == 17'h00000 && !vcxo_ctrl);
      $display("[%0t] integral at its lower limit", $realtime);
      report();
      check("loop output differs from the model", model_errors == 0 && model_checks > 50000);
    end else if (test_name == "resets") begin
      wait_frames(2);
      pulse_reset("tx pixel");
      wait_frames(1);
      pulse_reset("tx core");
      wait_frames(1);
      pulse_reset("rx pixel");
      wait_frames(1);
      pulse_reset("rx core");
      wait_frames(2);
      report();
      check("output mismatches after recovery", mismatches == 0);
      check("not every reset recovered", lock_count == 5);
      check("too few entries checked after the last reset", matched > 3 * V_TOTAL * h_total);
      check("transfers while the far side is in reset", idle_violations == 0);
    end else if (test_name == "glitch") begin
      int lines_before;
      int replaced_before;
      wait_frames(1);
      $display("[%0t] DE gaps every %0d pixels, multiplexer at the line rate", $realtime, gap_every);
      measuring = 1'b1;
      wait_frames(2);
      report();
      check("entries replaced with a DE gap every 64 pixels", ingress_overflows == 0 && replaced == 0);
      gap_every = 40;
      wait_frames(1);
      $display("[%0t] DE gaps every %0d pixels", $realtime, gap_every);
      lines_before = hs_periods;
      replaced_before = replaced;
      wait_frames(3);
      report();
      check("output mismatches", mismatches == 0);
      check("too few entries checked", matched > 4 * V_TOTAL * h_total);
      check("no entry replaced", replaced > replaced_before);
      check("replaced entries not counted", ingress_overflows >= replaced);
      check("egress underflow or overflow", egress_overflows + egress_underflows == 0);
      check("output line length changed", hs_periods - lines_before > 2 * V_TOTAL && hs_wrong == 0);
      check("output frame length changed", vs_periods >= 4 && vs_wrong == 0);
      random_source = 1'b1;
      gap_every = 5;
      $display("[%0t] random DE and syncs, DE gaps every %0d pixels", $realtime, gap_every);
      replaced_before = replaced;
      wait_frames(2);
      report();
      check("output mismatches with random syncs", mismatches == 0);
      check("no entry replaced with random syncs", replaced > replaced_before);
      check("egress underflow or overflow with random syncs", egress_overflows + egress_underflows == 0);
    end else if (test_name == "core_resets") begin
      int moved;
      int worst_move;
      moved = 0;
      worst_move = 0;
      wait_frames(1);
      $display("[%0t] 40 receive core resets at random times", $realtime);
      check_state = SEARCH;
      search_from = 1.0e12;
      repeat (40) begin
        logic signed [33:0] start_value;
        logic signed [33:0] change;
        #($urandom_range(20000, 60000) * 1.0);
        start_value = u_loop.integral;
        rst_rx_core_n = 1'b0;
        #($urandom_range(400, 2000) * 1.0);
        change = u_loop.integral - start_value;
        change = (change < 0) ? -change : change;
        worst_move = (int'(change) > worst_move) ? int'(change) : worst_move;
        moved += int'(change >= 34'sd8192);
        rst_rx_core_n = 1'b1;
      end
      wait_frames(1);
      report();
      $display("  integral moved by at most %0d across a reset", worst_move);
      check("integral moved by a fill from cleared totals", moved == 0);
      check("transfers while the far side is in reset", idle_violations == 0);
    end else if (test_name == "range" || test_name == "range_720p") begin
      int low_fill;
      int high_fill;
      low_fill = 4095;
      high_fill = 0;
      foreach (range_setpoints[limit]) begin
        loop_setpoint = 12'(range_setpoints[limit]);
        for (int start = 0; start < 4; start++) begin
          #(start * 9.7us);
          $display("[%0t] setpoint %0d, restart %0d", $realtime, loop_setpoint, start);
          pulse_reset("rx pixel");
          wait_frames(1);
          fill_min = 4095;
          fill_max = 0;
          measuring = 1'b1;
          wait_frames(2);
          measuring = 1'b0;
          $display("  fill %0d to %0d", fill_min, fill_max);
          low_fill = (fill_min < low_fill) ? fill_min : low_fill;
          high_fill = (fill_max > high_fill) ? fill_max : high_fill;
        end
      end
      report();
      $display("  lowest fill %0d, highest fill %0d", low_fill, high_fill);
      check("output mismatches", mismatches == 0);
      check("egress underflow or overflow", egress_overflows + egress_underflows == 0);
      check("fill below 8 pixel clocks", low_fill >= 8);
      check("fill above 1,024 pixel clocks", high_fill <= 1024);
    end else if (test_name == "latency") begin
      item_t item;
      direct_rx = 1'b1;
      loop_kp = 8'd255;
      loop_ki = 8'd0;
      loop_setpoint = 12'd512;
      $display("[%0t] kp 255, ki 0, setpoint 512, fill held 30 below the setpoint", $realtime);
      #1us;
      item.is_run = 1'b1;
      item.word   = 24'h00003F;
      repeat (9) begin
        direct_items.push_back(item);
      end
      wait (running);
      wait (fill <= 12'd482);
      feeding = 1'b1;
      #5us;
      repeat (200) begin
        int edges_before;
        edges_before = vcxo_edges;
        #1us;
        check("vcxo_ctrl not steady low before the burst", vcxo_edges == edges_before && !vcxo_ctrl);
        repeat ($urandom_range(0, 60)) begin
          @(posedge clk_core);
        end
        repeat (4) begin
          direct_items.push_back(item);
        end
        burst_armed = 1'b1;
        feed_skip += 256;
        #5us;
        check("vcxo_ctrl did not rise after the burst", !burst_armed && !burst_written);
      end
      $display("[%0t] %0d bursts", $realtime, bursts);
      $display("  egress write to vcxo_ctrl %0d to %0d pixel clocks, mean %0.2f", write_to_pin_min, write_to_pin_max,
               write_to_pin_sum / bursts);
      $display("  sample to vcxo_ctrl %0d to %0d pixel clocks", sample_to_pin_min, sample_to_pin_max);
      report();
      check("too few bursts", bursts == 200);
      check("sample to vcxo_ctrl not 6 pixel clocks", sample_to_pin_min == 6 && sample_to_pin_max == 6);
      check("egress write to vcxo_ctrl outside 6 to 11 pixel clocks", write_to_pin_min >= 6 && write_to_pin_max <= 11);
      check("egress underflow or overflow", egress_overflows + egress_underflows == 0);
      check("loop output differs from the model", model_errors == 0);
    end else if (test_name == "egress_stop" || test_name == "ingress_stop") begin
      logic  egress;
      string side;
      int    faults;
      egress = test_name == "egress_stop";
      direct_rx = egress;
      streaming = egress;
      check_state = SEARCH;
      search_from = 1.0e12;
      faults = 0;
      #1us;
      side = egress ? "receive" : "transmit";
      $display("[%0t] %s pixel clock stopped after the pixel side sees the core up, core reset", $realtime, side);
      foreach (stop_edges[stop]) begin
        foreach (return_cycles[back]) begin
          logic fault;
          stop_around_reset(egress, stop_edges[stop], return_cycles[back], fault);
          faults += int'(fault);
        end
      end
      $display("[%0t] %0d of %0d cases fault", $realtime, faults, $size(stop_edges) * $size(return_cycles));
      if (egress) begin
        $display("  stale: core side up %0d, writes %0d, totals %0d; entries written %0d, read %0d, overwritten %0d",
                 stale_ups, stale_writes, stale_handovers, egress_writes, egress_reads, overwrites);
        check("egress core side up on a report from before its reset", stale_ups == 0);
        check("egress written or totals handed over before a report made after the reset",
              stale_writes + stale_handovers == 0);
        check("egress entries written again before they were read", overwrites == 0);
      end else begin
        $display("  stale: core side up %0d, reads %0d; entries read %0d", ingress_stale_ups, ingress_stale_reads,
                 ingress_reads);
        check("ingress core side up on a report from before its reset", ingress_stale_ups == 0);
        check("ingress read before a report made after the reset", ingress_stale_reads == 0);
      end
    end else begin
      check("unknown test", 1'b0);
    end

    errors += idle_violations;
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

// Pixel side's report as the core side may use it
// The report counts once core_down_seen rises after the core reset, or once it reads 1 after four pixel clocks that
// sampled core_up low since the reset, so that it passed the pixel side's synchronizer and both report flops.

module link_tb_report (
  input logic clk_pix,
  input logic rst_core_n,
  input logic core_up,
  input logic core_down_seen
);

  logic    fresh = 1'b0;
  realtime fresh_at;
  logic    low = 1'b1;
  int      low_edges;

  always @(negedge rst_core_n) begin
    fresh     = 1'b0;
    low       = !core_down_seen;
    low_edges = 0;
  end

  always @(core_down_seen) begin
    if (!core_down_seen) begin
      low = 1'b1;
    end else if (low && !fresh) begin
      fresh    = 1'b1;
      fresh_at = $realtime;
    end
  end

  always @(posedge clk_pix) begin
    low_edges += int'(!core_up);
  end

  always @(negedge clk_pix) begin
    if (core_down_seen && low_edges >= 4 && !fresh) begin
      fresh    = 1'b1;
      fresh_at = $realtime;
    end
  end

endmodule
