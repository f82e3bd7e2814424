// Interleaver session stress

`timescale 1ns / 1ps

module ilv_stress_tb;

  localparam logic [23:0] IDLE_WORD = 24'h555555;

  // Run settings
  real core_half = 4.237;
  real wide_half = 5.0;
  int  events = 120;
  int  seed = 1;
  bit  role = 1'b1;
  int  errors = 0;

  initial begin
    void'($value$plusargs("core_half=%f", core_half));
    void'($value$plusargs("events=%d", events));
    void'($value$plusargs("seed=%d", seed));
    if ($test$plusargs("tx")) begin
      role = 1'b0;
    end
  end

  // Clocks
  logic clk_core = 1'b0;
  logic wide_source = 1'b0;
  logic wide_on = 1'b1;
  logic wide_gate = 1'b1;
  logic clk_wide;

  always #(core_half) clk_core = ~clk_core;
  always #(wide_half) wide_source = ~wide_source;

  // Stop and start the wide clock only while it is low
  always @(negedge wide_source) wide_gate <= wide_on;
  assign clk_wide = wide_source & wide_gate;

  // Resets
  logic rst_pad_n = 1'b0;
  logic hold_core = 1'b0;
  logic hold_wide = 1'b0;
  logic rst_core_n;
  logic rst_wide_n;

  fmx_rst_sync u_rst_core (.clk(clk_core), .rst_in_n(rst_pad_n & ~hold_core), .test_mode(1'b0),
                           .rst_n_pad(rst_pad_n), .rst_out_n(rst_core_n));
  logic rst_count_n;
  fmx_rst_sync u_rst_count (.clk(clk_core), .rst_in_n(rst_pad_n), .test_mode(1'b0),
                            .rst_n_pad(rst_pad_n), .rst_out_n(rst_count_n));
  fmx_rst_sync u_rst_wide (.clk(clk_wide), .rst_in_n(rst_pad_n & ~hold_wide), .test_mode(1'b0),
                           .rst_n_pad(rst_pad_n), .rst_out_n(rst_wide_n));

  // Streams, each word the sequence number of its cycle
  logic [23:0] core_sequence = 24'd1;
  logic [9:0]  core_position = '0;
  logic [23:0] wide_sequence = 24'd1;
  logic [9:0]  wide_position = '0;
  logic [23:0] line_word = '0;
  logic        line_superframe = 1'b0;

  logic        enc_out_ready;
  logic [23:0] dec_in_word;
  logic        dec_in_valid;
  logic        dec_in_first;
  logic        dec_in_sf;
  logic        rx_restart;
  logic        cnt_line_underrun;
  logic [23:0] wide_tx_word;
  logic        wide_rx_overrun;
  logic        ram_a_en, ram_a_we, ram_b_en, ram_b_we;
  logic [8:0]  ram_a_addr, ram_b_addr;
  logic [31:0] ram_a_wdata, ram_a_bm, ram_a_rdata, ram_b_wdata, ram_b_bm, ram_b_rdata;

  always @(posedge clk_core) begin
    if (!role && enc_out_ready) begin
      core_sequence <= core_sequence + 24'd1;
      core_position <= (core_position == 10'd679) ? 10'd0 : core_position + 10'd1;
    end
  end

  always @(posedge clk_wide) begin
    wide_sequence <= wide_sequence + 24'd1;
    wide_position <= (wide_position == 10'd679) ? 10'd0 : wide_position + 10'd1;
    line_word <= wide_sequence;
    line_superframe <= (wide_position == 10'd0);
  end

  // Design and its RAM
  fmx_ilv u_ilv (
    .clk_core (clk_core), .rst_core_n (rst_core_n), .rst_count_n (rst_count_n), .clk_wide (clk_wide),
    .rst_wide_n (rst_wide_n), .role (role),
    .enc_out_word (core_sequence), .enc_out_valid (!role), .enc_out_first (core_position % 85 == 0),
    .enc_out_sf (core_position == 10'd0), .enc_out_ready (enc_out_ready),
    .dec_in_word (dec_in_word), .dec_in_valid (dec_in_valid), .dec_in_first (dec_in_first), .dec_in_sf (dec_in_sf),
    .rx_restart (rx_restart), .cnt_line_underrun (cnt_line_underrun), .wide_tx_word (wide_tx_word),
    .wide_rx_word (line_word), .wide_rx_run (1'b1), .wide_rx_sf (line_superframe),
    .wide_rx_overrun (wide_rx_overrun),
    .ram_a_en (ram_a_en), .ram_a_we (ram_a_we), .ram_a_addr (ram_a_addr), .ram_a_wdata (ram_a_wdata),
    .ram_a_bm (ram_a_bm), .ram_a_rdata (ram_a_rdata), .ram_b_en (ram_b_en), .ram_b_we (ram_b_we),
    .ram_b_addr (ram_b_addr), .ram_b_wdata (ram_b_wdata), .ram_b_bm (ram_b_bm), .ram_b_rdata (ram_b_rdata)
  );

  fmx_ram_512x32 u_ram (
    .a_clk (clk_core), .a_rst_n (rst_core_n), .a_en (ram_a_en), .a_we (ram_a_we), .a_addr (ram_a_addr),
    .a_wdata (ram_a_wdata), .a_bm (ram_a_bm), .a_rdata (ram_a_rdata),
    .b_clk (clk_wide), .b_rst_n (rst_wide_n), .b_en (ram_b_en), .b_we (ram_b_we), .b_addr (ram_b_addr),
    .b_wdata (ram_b_wdata), .b_bm (ram_b_bm), .b_rdata (ram_b_rdata)
  );

  // Every word read was written after the reader's last reset or clear
  logic [23:0] clear_sequence = '0;
  logic [23:0] clear_delay [4];
  initial begin
    for (int index = 0; index < 4; index++) begin
      clear_delay[index] = '0;
    end
  end

  // A read reaches the output four cycles after its RAM access, so judge it against the clear of that cycle. Reads in
  // DRAIN only complete the decoder's codeword, which the flush on rx_restart drops, so they are not judged. A block
  // that the reader has started runs to its end on consecutive cycles, so a wide clock that stops meanwhile leaves
  // the reader ahead of the writer, and such reads are counted apart.
  logic [3:0] drain_delay = '0;
  logic [3:0] overtake_delay = '0;
  realtime    block_started = 0;
  realtime    last_stop = -1;
  int         overtaken = 0;

  always @(negedge wide_gate) last_stop = $realtime;
  always @(posedge clk_core) begin
    if (u_ilv.core_read && !u_ilv.core_in_block) begin
      block_started = $realtime;
    end
  end

  always @(posedge (role ? clk_core : clk_wide)) begin
    clear_delay[0] <= clear_sequence;
    for (int index = 1; index < 4; index++) begin
      clear_delay[index] <= clear_delay[index - 1];
    end
    drain_delay <= {drain_delay[2:0], role && u_ilv.core_state == 2'd3};
    overtake_delay <= {overtake_delay[2:0], role && last_stop >= block_started};
  end

  bit      cleared = 0;
  realtime progress = 0;
  int      overruns = 0;
  int      reads = 0;
  bit      core_was_idle = 0;
  bit      wide_was_idle = 0;

  // A clear counts where the reader's count has moved since the last one: a reset, or IDLE after a session
  bit reader_used = 0;

  always @(posedge clk_core) core_was_idle <= rst_core_n && u_ilv.core_state == 2'd1;
  always @(posedge clk_wide) wide_was_idle <= rst_wide_n && u_ilv.wide_state == 2'd1;

  always @(posedge (role ? clk_core : clk_wide) or negedge (role ? rst_core_n : rst_wide_n)) begin
    if (!(role ? rst_core_n : rst_wide_n)) begin
      reader_used <= 1'b0;
    end else if ((role ? u_ilv.core_state : u_ilv.wide_state) == 2'd2) begin
      reader_used <= 1'b1;
    end else if ((role ? u_ilv.core_state : u_ilv.wide_state) == 2'd1) begin
      reader_used <= 1'b0;
    end
  end

  // Receive: the core reads
  always @(posedge clk_core or negedge rst_core_n) begin
    if (role && (!rst_core_n || (u_ilv.core_state == 2'd1 && !core_was_idle && reader_used))) begin
      clear_sequence <= wide_sequence;
      cleared = 1;
    end
    if (role && rst_core_n && dec_in_valid) begin
      reads++;
      progress = $realtime;
      if (cleared && !drain_delay[3] && ($isunknown(dec_in_word) || dec_in_word < clear_delay[3])) begin
        if (overtake_delay[3]) begin
          overtaken++;
        end else begin
          errors++;
          if (errors < 20) begin
            $display("%t ERROR receive reader read %h, written before its clear at %h", $realtime, dec_in_word,
                     clear_sequence);
          end
        end
      end
    end
  end

  // Transmit: the wide side reads
  always @(posedge clk_wide or negedge rst_wide_n) begin
    if (!role && (!rst_wide_n || (u_ilv.wide_state == 2'd1 && !wide_was_idle && reader_used))) begin
      clear_sequence <= core_sequence;
      cleared = 1;
    end
    if (!role && rst_wide_n && wide_tx_word !== IDLE_WORD) begin
      reads++;
      progress = $realtime;
      if (cleared && ($isunknown(wide_tx_word) || wide_tx_word < clear_delay[3])) begin
        errors++;
        if (errors < 20) begin
          $display("%t ERROR transmit reader sent %h, written before its clear at %h", $realtime, wide_tx_word,
                   clear_sequence);
        end
      end
    end
    if (rst_wide_n && wide_rx_overrun) begin
      overruns++;
    end
  end

  // Every disturbance must be followed by reads again
  int kind;

  task automatic expect_progress(input int index);
    realtime start;
    start = $realtime;
    #(1us);
    while ($realtime - start < 60us && progress < start + 500ns) begin
      #(100ns);
    end
    if (progress < start + 500ns) begin
      errors++;
      $display("%t ERROR no reads within 60 us after disturbance %0d of kind %0d (core side %0d, wide side %0d)",
               $realtime, index, kind, u_ilv.core_state, u_ilv.wide_state);
    end
  endtask

  // Random disturbances
  realtime times [4];

  initial begin
    $display("stress: role %s, core half period %0.3f ns, seed %0d, %0d events", role ? "receive" : "transmit",
             core_half, seed, events);
    void'($urandom(seed));
    #(100ns);
    rst_pad_n = 1'b1;
    expect_progress(-1);
    for (int index = 0; index < events; index++) begin
      kind = $urandom % 5;
      case (kind)
        0: begin
          hold_core = 1'b1;
          #($urandom_range(5, 3000) * 1ns);
          hold_core = 1'b0;
        end
        1: begin
          hold_wide = 1'b1;
          #($urandom_range(5, 3000) * 1ns);
          hold_wide = 1'b0;
        end
        2: begin
          wide_on = 1'b0;
          #($urandom_range(5, 5000) * 1ns);
          wide_on = 1'b1;
        end
        default: begin
          // Stop and return the wide clock, and assert and release a reset, each pair at random times
          times[0] = $urandom_range(0, 4000) * 1ns;
          times[1] = times[0] + $urandom_range(5, 6000) * 1ns;
          times[2] = $urandom_range(0, 4000) * 1ns;
          times[3] = times[2] + $urandom_range(5, 6000) * 1ns;
          fork
            begin
              #(times[0]);
              wide_on = 1'b0;
              #(times[1] - times[0]);
              wide_on = 1'b1;
            end
            begin
              #(times[2]);
              if (kind == 3) begin
                hold_core = 1'b1;
              end else begin
                hold_wide = 1'b1;
              end
              #(times[3] - times[2]);
              hold_core = 1'b0;
              hold_wide = 1'b0;
            end
          join
        end
      endcase
      if ($urandom % 3 != 0) begin
        expect_progress(index);
        #($urandom_range(0, 20000) * 1ns);
      end else begin
        #($urandom_range(0, 3000) * 1ns);
      end
    end
    expect_progress(events);
    $display("stress: %0d reads, %0d overruns, %0d reads past a stopped writer, %0d errors", reads, overruns,
             overtaken, errors);
    if (errors == 0) begin
      $display("STRESS PASS");
    end else begin
      $display("STRESS FAIL");
    end
    $finish;
  end

endmodule
