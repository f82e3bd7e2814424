// Block interleaver and deinterleaver

module fmx_ilv (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        rst_count_n,
  input  logic        clk_wide,
  input  logic        rst_wide_n,
  input  logic        role,
  input  logic [23:0] enc_out_word,
  input  logic        enc_out_valid,
  input  logic        enc_out_first,
  input  logic        enc_out_sf,
  output logic        enc_out_ready,
  output logic [23:0] dec_in_word,
  output logic        dec_in_valid,
  output logic        dec_in_first,
  output logic        dec_in_sf,
  output logic        rx_restart,
  output logic        cnt_line_underrun,
  output logic [23:0] wide_tx_word,
  input  logic [23:0] wide_rx_word,
  input  logic        wide_rx_run,
  input  logic        wide_rx_sf,
  output logic        wide_rx_overrun,
  output logic        wide_rx_reader_left,
  output logic        ram_a_en,
  output logic        ram_a_we,
  output logic [8:0]  ram_a_addr,
  output logic [31:0] ram_a_wdata,
  output logic [31:0] ram_a_bm,
  input  logic [31:0] ram_a_rdata,
  output logic        ram_b_en,
  output logic        ram_b_we,
  output logic [8:0]  ram_b_addr,
  output logic [31:0] ram_b_wdata,
  output logic [31:0] ram_b_bm,
  input  logic [31:0] ram_b_rdata
);

  localparam logic [23:0] IDLE_WORD = 24'h555555;
  localparam logic [8:0] TX_READ_START = 9'd257;
  localparam logic [8:0] RX_READ_START = 9'd300;

  typedef enum logic [1:0] {
    SIDE_WAIT,
    SIDE_IDLE,
    SIDE_RUN,
    SIDE_DRAIN
  } side_state_t;

  logic        core_writer;
  logic        wide_writer;

  // Core side
  side_state_t core_state;
  side_state_t core_next;
  logic        core_run;
  logic        core_saw_ack;
  logic        core_saw_read;
  logic [2:0]  core_arm;
  logic        wide_up_core;
  logic        wide_run_core;
  logic        core_up_echo;
  logic        core_cleared;
  logic        wide_cleared_core;
  logic        core_far_clear;
  logic        core_clear;
  logic        core_access;
  logic [1:0]  core_block;
  logic [8:0]  core_index;
  logic [8:0]  core_address;
  logic [8:0]  core_pointer;
  logic [1:0]  core_far_block;
  logic [8:0]  core_far_index;
  logic        core_write_ok_next;
  logic        core_ready;
  logic        core_started;
  logic        core_write;
  logic        core_read;
  logic        core_in_block;
  logic [6:0]  core_word;
  logic [1:0]  core_codeword;
  logic        core_drained;
  logic        core_block_done;
  logic        core_read_start_ok;
  logic [2:0]  core_valid_pipe;
  logic [2:0]  core_first_pipe;
  logic [2:0]  core_sf_pipe;
  logic [23:0] ram_a_word;

  // Wide side
  side_state_t wide_state;
  side_state_t wide_next;
  logic        wide_run;
  logic        wide_saw_ack;
  logic [2:0]  wide_arm;
  logic        core_up_wide;
  logic        core_run_wide;
  logic        wide_up_echo;
  logic        wide_cleared;
  logic        core_cleared_wide;
  logic        wide_far_clear;
  logic        wide_reader_left;
  logic        wide_clear;
  logic        wide_access;
  logic [1:0]  wide_block;
  logic [8:0]  wide_index;
  logic [8:0]  wide_address;
  logic [8:0]  wide_pointer;
  logic [1:0]  wide_far_block;
  logic [8:0]  wide_far_index;
  logic        wide_write_ok;
  logic        wide_start;
  logic        wide_write;
  logic        wide_overrun;
  logic        wide_read;
  logic        wide_read_ok;
  logic [8:0]  wide_read_need;
  logic        wide_started;
  logic        wide_underrun;
  logic        wide_underrun_last;
  logic [2:0]  wide_valid_pipe;
  logic [23:0] ram_b_word;

  assign core_writer = ~role;
  assign wide_writer = role;

  // Learn of the far side's reset and session
  fmx_far_up u_wide_up (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .far_rst_n (rst_wide_n),
    .up        (wide_up_core)
  );

  fmx_sync #(
    .WIDTH (3)
  ) u_wide_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     ({core_up_wide, wide_cleared, wide_run}),
    .q     ({core_up_echo, wide_cleared_core, wide_run_core})
  );

  fmx_far_up u_core_up (
    .clk       (clk_wide),
    .rst_n     (rst_wide_n),
    .far_rst_n (rst_core_n),
    .up        (core_up_wide)
  );

  fmx_sync #(
    .WIDTH (3)
  ) u_core_sync (
    .clk   (clk_wide),
    .rst_n (rst_wide_n),
    .d     ({wide_up_core, core_cleared, core_run}),
    .q     ({wide_up_echo, core_cleared_wide, core_run_wide})
  );

  // Take the far run flag only once the echo shows that the far side has seen this side's latest reset
  // A writer also waits until the reader reports IDLE with its published count cleared, so that the writer's tracker
  // never takes a count that a reader whose clock stops has not yet cleared. A far side whose reset this side sees is
  // held in WAIT with its count cleared, since its own echo stays low, so a reader may also leave WAIT on that reset.
  // The view counts only two cycles after this side's reset, when it is no longer the synchronizer's reset value.
  assign core_far_clear = wide_up_core ? (core_up_echo && !wide_run_core && (!core_writer || wide_cleared_core))
                                       : (!core_writer && core_arm >= 3'd2);

  // Follow the core side sequence
  // A writer stays eight cycles in each of WAIT and IDLE. The first lets a late view of the last session settle before
  // the count is cleared, and the second lets the cleared count reach the far tracker before the session starts.
  always_comb begin
    core_next = core_state;
    case (core_state)
      SIDE_WAIT: begin
        if (core_far_clear && (core_writer ? (core_arm == 3'd7) : (core_valid_pipe == 3'd0 && !dec_in_valid))) begin
          core_next = SIDE_IDLE;
        end
      end
      SIDE_IDLE: begin
        if (core_writer) begin
          if (!wide_up_core || wide_run_core) begin
            core_next = SIDE_WAIT;
          end else if (core_arm == 3'd7) begin
            core_next = SIDE_RUN;
          end
        end else if (wide_up_core && wide_run_core) begin
          core_next = SIDE_RUN;
        end
      end
      SIDE_RUN: begin
        if (core_writer) begin
          if (!wide_up_core || (core_saw_ack && !wide_run_core)) begin
            core_next = SIDE_WAIT;
          end
        end else if (!wide_up_core || !wide_run_core) begin
          core_next = SIDE_DRAIN;
        end
      end
      default: begin
        if (core_drained) begin
          core_next = SIDE_WAIT;
        end
      end
    endcase
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_state <= SIDE_WAIT;
      core_run <= 1'b0;
      core_saw_ack <= 1'b0;
      core_saw_read <= 1'b0;
      core_cleared <= 1'b0;
      core_arm <= '0;
      rx_restart <= 1'b0;
    end else begin
      core_state <= core_next;
      core_run <= (core_next == SIDE_RUN) || (core_next == SIDE_DRAIN);
      core_saw_ack <= (core_state == SIDE_RUN) && (core_saw_ack || wide_run_core);
      core_saw_read <= (core_state == SIDE_RUN) && (core_saw_read || core_far_index != 9'd0 || core_far_block != 2'd0);
      core_cleared <= !core_writer && (core_state == SIDE_IDLE) && (core_index == 9'd0);
      core_arm <= (core_next != core_state) ? 3'd0 : (core_arm == 3'd7) ? core_arm : core_arm + 3'd1;
      rx_restart <= !core_writer && (core_state == SIDE_WAIT) && (core_next == SIDE_IDLE);
    end
  end

  assign core_clear = (core_state == SIDE_IDLE);
  assign core_access = core_write | core_read;

  fmx_ilv_addr u_core_addr (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .clear      (core_clear),
    .advance    (core_access),
    .first_step (core_writer ? 9'd1 : 9'd4),
    .times_four (role),
    .block      (core_block),
    .index      (core_index),
    .address    (core_address),
    .pointer    (core_pointer)
  );

  fmx_ilv_track u_core_track (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .hold        (core_state != SIDE_RUN),
    .far_pointer (wide_pointer),
    .block       (core_far_block),
    .index       (core_far_index)
  );

  // Write encoder words from the first superframe start on
  // Ready is registered, so it must also hold for the word after the current one. Word 339 wraps the count, so from
  // index 338 on the writer waits until the reader has read a word of the session. A reader that has only joined may
  // have taken a count of 0 before its clock stopped, and would then never see the wrap.
  always_comb begin
    if (core_index == 9'd339) begin
      core_write_ok_next = core_saw_ack && ((core_far_block == core_block + 2'd1)
                                            || ((core_far_block == core_block) && (core_far_index != 9'd0)));
    end else if (core_index == 9'd338) begin
      core_write_ok_next = core_saw_ack && core_saw_read && (core_far_block == core_block);
    end else begin
      core_write_ok_next = (core_far_block == core_block)
                           || ((core_far_block == core_block - 2'd1) && (core_far_index > core_index + 9'd1));
    end
  end

  assign core_write = core_writer && (core_state == SIDE_RUN) && core_ready && enc_out_valid
                      && (core_started || (enc_out_sf && enc_out_first));
  assign enc_out_ready = core_ready;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_ready <= 1'b0;
      core_started <= 1'b0;
    end else begin
      core_ready <= core_writer && (core_next == SIDE_RUN) && core_write_ok_next;
      core_started <= (core_next == SIDE_RUN) && (core_started || core_write);
    end
  end

  // Read whole blocks in stream order for the decoder
  // A block is started once 300 of its line words are in. Codeword 0 then stays behind the line and ahead of the next
  // block's writer for any core clock between the line clock and about 2.3 times it. Codewords 1 to 3 wait until the
  // whole block is in, which at the nominal clocks it already is. A writer whose clock stops in mid-block is then
  // passed by codeword 0 at most, and never finds the reader in the next block when its clock returns.
  assign core_block_done = (core_far_block == core_block + 2'd1);
  assign core_read_start_ok = core_block_done || ((core_far_block == core_block) && (core_far_index >= RX_READ_START));
  assign core_read = !core_writer
                     && (core_in_block ? (((core_state == SIDE_RUN) && core_block_done) || (core_word != 7'd0))
                                       : ((core_state == SIDE_RUN) && core_read_start_ok));
  assign core_drained = core_writer || !core_in_block || (core_word == 7'd0);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_in_block <= 1'b0;
      core_word <= '0;
      core_codeword <= '0;
    end else if (core_clear) begin
      core_in_block <= 1'b0;
      core_word <= '0;
      core_codeword <= '0;
    end else if (core_read) begin
      core_in_block <= (core_index != 9'd339);
      if (core_word == 7'd84) begin
        core_word <= '0;
        core_codeword <= core_codeword + 2'd1;
      end else begin
        core_word <= core_word + 7'd1;
      end
    end
  end

  // Drive port A
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      ram_a_en <= 1'b0;
      ram_a_we <= 1'b0;
      ram_a_addr <= '0;
      ram_a_word <= '0;
    end else begin
      ram_a_en <= core_access;
      ram_a_we <= core_write;
      ram_a_addr <= core_address;
      ram_a_word <= enc_out_word;
    end
  end

  assign ram_a_wdata = {8'h00, ram_a_word};
  assign ram_a_bm = 32'h00FF_FFFF;

  // Hand read words to the decoder
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_valid_pipe <= '0;
      core_first_pipe <= '0;
      core_sf_pipe <= '0;
      dec_in_word <= '0;
      dec_in_valid <= 1'b0;
      dec_in_first <= 1'b0;
      dec_in_sf <= 1'b0;
    end else begin
      core_valid_pipe <= {core_valid_pipe[1:0], core_read};
      core_first_pipe <= {core_first_pipe[1:0], core_word == 7'd0};
      core_sf_pipe <= {core_sf_pipe[1:0], (core_word == 7'd0) && (core_codeword == 2'd0) && !core_block[0]};
      dec_in_word <= ram_a_rdata[23:0];
      dec_in_valid <= core_valid_pipe[2];
      dec_in_first <= core_valid_pipe[2] && core_first_pipe[2];
      dec_in_sf <= core_valid_pipe[2] && core_sf_pipe[2];
    end
  end

  // Follow the wide side sequence
  assign wide_far_clear = core_up_wide ? (wide_up_echo && !core_run_wide && (!wide_writer || core_cleared_wide))
                                       : (!wide_writer && wide_arm >= 3'd2);

  always_comb begin
    wide_next = wide_state;
    case (wide_state)
      SIDE_WAIT: begin
        if (wide_far_clear && (!wide_writer || wide_arm == 3'd7)) begin
          wide_next = SIDE_IDLE;
        end
      end
      SIDE_IDLE: begin
        if (wide_writer) begin
          if (!core_up_wide || core_run_wide) begin
            wide_next = SIDE_WAIT;
          end else if (wide_start) begin
            wide_next = SIDE_RUN;
          end
        end else if (core_up_wide && core_run_wide) begin
          wide_next = SIDE_RUN;
        end
      end
      SIDE_RUN: begin
        if (wide_writer) begin
          if (wide_reader_left || !wide_rx_run || wide_overrun) begin
            wide_next = SIDE_WAIT;
          end
        end else if (!core_up_wide || !core_run_wide) begin
          wide_next = SIDE_DRAIN;
        end
      end
      default: begin
        wide_next = SIDE_WAIT;
      end
    endcase
  end

  always_ff @(posedge clk_wide or negedge rst_wide_n) begin
    if (!rst_wide_n) begin
      wide_state <= SIDE_WAIT;
      wide_run <= 1'b0;
      wide_saw_ack <= 1'b0;
      wide_cleared <= 1'b0;
      wide_arm <= '0;
      wide_rx_overrun <= 1'b0;
      wide_rx_reader_left <= 1'b0;
    end else begin
      wide_state <= wide_next;
      wide_run <= (wide_next == SIDE_RUN) || (wide_next == SIDE_DRAIN);
      wide_saw_ack <= (wide_state == SIDE_RUN) && (wide_saw_ack || core_run_wide);
      wide_cleared <= !wide_writer && (wide_state == SIDE_IDLE) && (wide_index == 9'd0);
      wide_arm <= (wide_next != wide_state) ? 3'd0 : (wide_arm == 3'd7) ? wide_arm : wide_arm + 3'd1;
      wide_rx_overrun <= wide_overrun;
      wide_rx_reader_left <= wide_reader_left;
    end
  end

  assign wide_clear = (wide_state == SIDE_IDLE) && !wide_start;
  assign wide_access = wide_write | wide_read;

  fmx_ilv_addr u_wide_addr (
    .clk        (clk_wide),
    .rst_n      (rst_wide_n),
    .clear      (wide_clear),
    .advance    (wide_access),
    .first_step (wide_writer ? 9'd1 : 9'd85),
    .times_four (role),
    .block      (wide_block),
    .index      (wide_index),
    .address    (wide_address),
    .pointer    (wide_pointer)
  );

  fmx_ilv_track u_wide_track (
    .clk         (clk_wide),
    .rst_n       (rst_wide_n),
    .hold        (wide_state != SIDE_RUN),
    .far_pointer (core_pointer),
    .block       (wide_far_block),
    .index       (wide_far_index)
  );

  // Write every line word from a superframe start on
  // The line cannot wait, so a word that would pass the reader ends the session and the search starts again. When
  // the reader leaves, the session ends without an overrun, so that the search keeps its position.
  assign wide_write_ok = (wide_far_block == wide_block)
                         || ((wide_far_block == wide_block - 2'd1) && (wide_far_index > wide_index));
  assign wide_start = wide_writer && (wide_state == SIDE_IDLE) && (wide_arm == 3'd7) && core_up_wide
                      && !core_run_wide && wide_rx_run && wide_rx_sf;
  assign wide_reader_left = wide_writer && (wide_state == SIDE_RUN)
                            && (!core_up_wide || (wide_saw_ack && !core_run_wide));
  assign wide_overrun = wide_writer && (wide_state == SIDE_RUN) && wide_rx_run && !wide_write_ok
                        && !wide_reader_left;
  assign wide_write = wide_start || (wide_writer && (wide_state == SIDE_RUN) && wide_rx_run && wide_write_ok);

  // Read in line order, never ahead of the words written
  // Line word j needs stream word 85 (j mod 4) + j div 4. At least 257 + j div 4 written words cover every such word
  // up to j, so a block starts before it is complete and the line does not wait at block boundaries.
  assign wide_read_need = TX_READ_START + {2'b00, wide_index[8:2]};
  assign wide_read_ok = (wide_far_block == wide_block + 2'd1)
                        || ((wide_far_block == wide_block) && (wide_far_index >= wide_read_need));
  assign wide_read = !wide_writer && (wide_state == SIDE_RUN) && wide_read_ok;
  assign wide_underrun = !wide_writer && (wide_state == SIDE_RUN) && wide_started && !wide_read_ok;

  always_ff @(posedge clk_wide or negedge rst_wide_n) begin
    if (!rst_wide_n) begin
      wide_started <= 1'b0;
      wide_underrun_last <= 1'b0;
    end else begin
      wide_started <= (wide_next == SIDE_RUN) && (wide_started || wide_read);
      wide_underrun_last <= wide_underrun;
    end
  end

  fmx_event_cross u_underrun_cross (
    .src_clk   (clk_wide),
    .src_rst_n (rst_wide_n),
    .src_event (wide_underrun && !wide_underrun_last),
    .dst_clk   (clk_core),
    .dst_rst_n (rst_count_n),
    .dst_pulse (cnt_line_underrun)
  );

  // Drive port B
  always_ff @(posedge clk_wide or negedge rst_wide_n) begin
    if (!rst_wide_n) begin
      ram_b_en <= 1'b0;
      ram_b_we <= 1'b0;
      ram_b_addr <= '0;
      ram_b_word <= '0;
    end else begin
      ram_b_en <= wide_access;
      ram_b_we <= wide_write;
      ram_b_addr <= wide_address;
      ram_b_word <= wide_rx_word;
    end
  end

  assign ram_b_wdata = {8'h00, ram_b_word};
  assign ram_b_bm = 32'h00FF_FFFF;

  // Send read words to the line, idle words in every gap
  always_ff @(posedge clk_wide or negedge rst_wide_n) begin
    if (!rst_wide_n) begin
      wide_valid_pipe <= '0;
      wide_tx_word <= IDLE_WORD;
    end else begin
      wide_valid_pipe <= {wide_valid_pipe[1:0], wide_read};
      wide_tx_word <= wide_valid_pipe[2] ? ram_b_rdata[23:0] : IDLE_WORD;
    end
  end

endmodule
