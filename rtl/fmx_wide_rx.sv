// Wide port receiver and marker search

module fmx_wide_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        role,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        rst_count_n,
  input  logic [23:0] fiber_data,
  output logic [23:0] line_word,
  output logic        line_run,
  output logic        line_sf,
  input  logic        line_overrun,
  input  logic        line_reader_left,
  input  logic        lock_confirm,
  input  logic        lock_fail,
  output logic        stat_locked,
  output logic        stat_searching,
  output logic        cnt_marker_miss,
  output logic        cnt_lock_loss
);

  localparam logic [23:0] MARKER = 24'hD29C35;
  localparam logic [9:0] LAST_PHASE = 10'd679;

  typedef enum logic [2:0] {
    FIND_SEARCH,
    FIND_CHECK,
    FIND_ARMED,
    FIND_HOLD,
    FIND_LOCKED
  } find_state_t;

  logic [23:0] captured;
  logic [23:0] word;
  logic        match;
  find_state_t state;
  find_state_t state_next;
  logic [9:0]  phase;
  logic [1:0]  hits;
  logic [1:0]  misses;
  logic        at_marker;
  logic        miss;
  logic        lost;
  logic        run_now;
  logic        core_up;
  logic        core_left;
  logic        confirm_synced;
  logic        fail_synced;
  logic        fail_last;
  logic        confirm_armed;
  logic        abort;
  logic        locked_wide;
  logic        searching_wide;
  logic        loss;
  logic [1:0]  loss_delay;
  logic        locked_synced;
  logic [1:0]  status_settle;
  logic        unlock_seen;

  // Sample the pads and compare with the marker
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured <= '0;
      word <= '0;
      match <= 1'b0;
    end else begin
      captured <= fiber_data;
      word <= captured;
      match <= (captured == MARKER);
    end
  end

  // Take lock results and the core reset
  fmx_far_up u_core_up (
    .clk       (clk),
    .rst_n     (rst_n),
    .far_rst_n (rst_core_n),
    .up        (core_up)
  );

  fmx_sync #(
    .WIDTH (2)
  ) u_core_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({lock_confirm, lock_fail}),
    .q     ({confirm_synced, fail_synced})
  );

  // Find the marker position
  // The core side leaving the session takes LOCKED back to HOLD ahead of any abort in the same cycle, so that a
  // restart of the core datapath neither counts a loss nor moves the position.
  assign at_marker = (phase == 10'd0);
  assign core_left = !core_up || line_reader_left;
  assign abort = line_overrun || (fail_synced && !fail_last);
  assign miss = at_marker && !match
                && ((state == FIND_ARMED) || (state == FIND_HOLD) || (state == FIND_LOCKED));
  assign lost = miss && (misses == 2'd3);

  always_comb begin
    state_next = state;
    case (state)
      FIND_SEARCH: begin
        if (match) begin
          state_next = FIND_CHECK;
        end
      end
      FIND_CHECK: begin
        if (at_marker && !match) begin
          state_next = FIND_SEARCH;
        end else if (at_marker && hits == 2'd2) begin
          state_next = FIND_ARMED;
        end
      end
      FIND_ARMED: begin
        if (abort) begin
          state_next = FIND_SEARCH;
        end else if (at_marker) begin
          state_next = FIND_HOLD;
        end
      end
      FIND_HOLD: begin
        if (abort || lost) begin
          state_next = FIND_SEARCH;
        end else if (confirm_armed && confirm_synced && !core_left) begin
          state_next = FIND_LOCKED;
        end
      end
      default: begin
        if (core_left) begin
          state_next = FIND_HOLD;
        end else if (abort || lost) begin
          state_next = FIND_SEARCH;
        end
      end
    endcase
    if (!role) begin
      state_next = FIND_SEARCH;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= FIND_SEARCH;
      phase <= '0;
      hits <= '0;
      misses <= '0;
      fail_last <= 1'b0;
      confirm_armed <= 1'b0;
    end else begin
      state <= state_next;
      fail_last <= fail_synced;

      if (state == FIND_SEARCH) begin
        phase <= 10'd1;
      end else if (phase == LAST_PHASE) begin
        phase <= '0;
      end else begin
        phase <= phase + 10'd1;
      end

      if (state == FIND_SEARCH) begin
        hits <= 2'd1;
      end else if (state == FIND_CHECK && at_marker) begin
        hits <= hits + 2'd1;
      end

      if (state_next == FIND_SEARCH || (at_marker && match)) begin
        misses <= '0;
      end else if (miss) begin
        misses <= misses + 2'd1;
      end

      // Accept a confirmation only after it has been seen low in this hold and session
      confirm_armed <= (state == FIND_HOLD) && !core_left && (confirm_armed || !confirm_synced);
    end
  end

  // Pass line words on with the superframe position
  assign run_now = (state_next == FIND_HOLD || state_next == FIND_LOCKED) && state != FIND_SEARCH;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_word <= '0;
      line_run <= 1'b0;
      line_sf <= 1'b0;
    end else begin
      line_word <= word;
      line_run <= run_now;
      line_sf <= run_now && at_marker;
    end
  end

  // Report status in the core domain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked_wide <= 1'b0;
      searching_wide <= 1'b0;
    end else begin
      locked_wide <= (state_next == FIND_LOCKED);
      searching_wide <= role && (state == FIND_SEARCH || state == FIND_CHECK);
    end
  end

  fmx_sync #(
    .WIDTH (2)
  ) u_status_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     ({locked_wide, searching_wide}),
    .q     ({locked_synced, stat_searching})
  );

  // Show lock only after it has been seen low since the core reset
  // The synchronizer holds its reset value for two cycles, and a search whose clock stopped through the reset still
  // reports the old lock, so the status must first be sampled low from the third cycle on.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      status_settle <= '0;
      unlock_seen <= 1'b0;
    end else begin
      status_settle <= {status_settle[0], 1'b1};
      unlock_seen <= unlock_seen || (status_settle[1] && !locked_synced);
    end
  end

  assign stat_locked = locked_synced && unlock_seen;

  // Count a loss of lock once it has outlived the core datapath's reset
  // The interleaver and this unit each clear their own view of the core reset, so the loss waits two cycles and is
  // dropped if the core reset has arrived by then, in case the two views part by a cycle.
  assign loss = (state == FIND_LOCKED) && !core_left && (abort || lost) && role;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loss_delay <= '0;
    end else begin
      loss_delay <= {loss_delay[0] && core_up, loss && core_up};
    end
  end

  fmx_event_cross u_loss_cross (
    .src_clk   (clk),
    .src_rst_n (rst_n),
    .src_event (loss_delay[1] && core_up),
    .dst_clk   (clk_core),
    .dst_rst_n (rst_count_n),
    .dst_pulse (cnt_lock_loss)
  );

  fmx_event_cross u_miss_cross (
    .src_clk   (clk),
    .src_rst_n (rst_n),
    .src_event (miss),
    .dst_clk   (clk_core),
    .dst_rst_n (rst_count_n),
    .dst_pulse (cnt_marker_miss)
  );

endmodule
