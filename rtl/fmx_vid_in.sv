// Video ingress tokenizer

module fmx_vid_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_core_n,
  input  logic        core_up,
  output logic        core_down_seen,
  input  logic        role,
  input  logic [23:0] pix_data_i,
  input  logic        pix_hs_i,
  input  logic        pix_vs_i,
  input  logic        pix_de_i,
  output logic        ram_wr_en,
  output logic [8:0]  ram_wr_addr,
  output logic [24:0] ram_wr_data,
  output logic [9:0]  wr_gray,
  input  logic [9:0]  rd_gray,
  output logic [87:0] segments,
  output logic [3:0]  segment_wr_gray,
  input  logic [3:0]  segment_rd_gray,
  output logic [1:0]  overflow_gray
);

  logic        core_alive;
  logic        core_down_q;
  logic        report_clear_n;
  logic [9:0]  rd_gray_sync;
  logic [9:0]  rd_gray_q;
  logic [9:0]  rd_ptr;
  logic [3:0]  segment_rd_sync;
  logic [3:0]  segment_rd_q;
  logic [3:0]  segment_rd;

  logic [23:0] next_rgb;
  logic        next_hs;
  logic        next_vs;
  logic        next_de;
  logic        next_valid;
  logic [23:0] cur_rgb;
  logic        cur_hs;
  logic        cur_vs;
  logic        cur_pixel;
  logic        cur_valid;
  logic        cur_replaced;
  logic [5:0]  run_count;
  logic        run_continues;

  logic        record_pending;
  logic [3:0]  records_used;
  logic        open_pixel;
  logic        held_hs;
  logic        held_vs;
  logic        sync_changes;
  logic        next_pixel;
  logic        next_replaced;
  logic        next_sync_hs;
  logic        next_sync_vs;

  logic        token_valid;
  logic        token_run;
  logic [23:0] token_word;
  logic        new_segment;
  logic        token_room;
  logic        segment_room;
  logic        accept;
  logic        lost;
  logic [9:0]  wr_ptr;
  logic [3:0]  segment_wr;
  logic        segment_open;
  logic        last_run;

  // Synchronize the core state and both read pointers
  fmx_sync #(.WIDTH(1)) u_core_up_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_up),
    .q     (core_alive)
  );

  fmx_sync #(.WIDTH(10)) u_rd_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rd_gray),
    .q     (rd_gray_sync)
  );

  fmx_sync #(.WIDTH(4)) u_segment_rd_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (segment_rd_gray),
    .q     (segment_rd_sync)
  );

  // Hold the pointers one more cycle so that a core reset is always seen before the pointers it clears.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_gray_q    <= '0;
      segment_rd_q <= '0;
    end else begin
      rd_gray_q    <= rd_gray_sync;
      segment_rd_q <= segment_rd_sync;
    end
  end

  // Convert the read pointers to binary
  always_comb begin
    for (int i = 0; i < 10; i++) begin
      rd_ptr[i] = ^(rd_gray_q >> i);
    end
    for (int i = 0; i < 4; i++) begin
      segment_rd[i] = ^(segment_rd_q >> i);
    end
  end

  // Count the records in use, with the one that the current entry will open
  assign record_pending = cur_valid && (!segment_open || last_run == cur_pixel);
  assign records_used   = segment_wr - segment_rd + 4'(record_pending);
  assign open_pixel     = cur_valid && cur_pixel;
  assign sync_changes   = next_hs != held_hs || next_vs != held_vs;

  // Send an entry as the open kind when its own kind would take a reserved record. Blanking that keeps HS and VS needs
  // three free records and pixels need two, so that blanking that moves HS or VS always finds one.
  always_comb begin
    next_pixel    = next_de;
    next_replaced = 1'b0;
    if (next_de && !open_pixel && records_used > 4'd6) begin
      next_pixel    = 1'b0;
      next_replaced = 1'b1;
    end else if (!next_de && open_pixel && records_used > 4'd5 && !sync_changes) begin
      next_pixel    = 1'b1;
      next_replaced = 1'b1;
    end
  end

  // Give a pixel sent as blanking the syncs that the receiver would show with it
  assign next_sync_hs = (next_de && !next_pixel) ? held_hs : next_hs;
  assign next_sync_vs = (next_de && !next_pixel) ? held_vs : next_vs;

  // Register the pins, then keep one entry of look-ahead
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_rgb     <= '0;
      next_hs      <= 1'b0;
      next_vs      <= 1'b0;
      next_de      <= 1'b0;
      next_valid   <= 1'b0;
      cur_rgb      <= '0;
      cur_hs       <= 1'b0;
      cur_vs       <= 1'b0;
      cur_pixel    <= 1'b0;
      cur_valid    <= 1'b0;
      cur_replaced <= 1'b0;
    end else begin
      next_rgb     <= pix_data_i;
      next_hs      <= pix_hs_i;
      next_vs      <= pix_vs_i;
      next_de      <= pix_de_i;
      next_valid   <= !role && core_alive;
      cur_rgb      <= next_de ? next_rgb : 24'h000000;
      cur_hs       <= next_sync_hs;
      cur_vs       <= next_sync_vs;
      cur_pixel    <= next_pixel;
      cur_valid    <= next_valid && core_alive;
      cur_replaced <= next_valid && next_replaced;
    end
  end

  // Keep the syncs of the last blanking entry, which the receiver shows during pixels
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_hs <= 1'b0;
      held_vs <= 1'b0;
    end else if (next_valid && !next_pixel) begin
      held_hs <= next_sync_hs;
      held_vs <= next_sync_vs;
    end
  end

  // Close a run at its last entry, known from the look-ahead, or at 64 entries
  assign run_continues = next_valid && !next_pixel && next_sync_hs == cur_hs && next_sync_vs == cur_vs
                         && run_count != 6'd63;

  always_comb begin
    token_valid = 1'b0;
    token_run   = 1'b0;
    token_word  = cur_rgb;
    if (cur_valid && cur_pixel) begin
      token_valid = 1'b1;
    end else if (cur_valid && !run_continues) begin
      token_valid = 1'b1;
      token_run   = 1'b1;
      token_word  = {16'b0, cur_vs, cur_hs, run_count};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_count <= '0;
    end else if (cur_valid && !cur_pixel && run_continues) begin
      run_count <= run_count + 6'd1;
    end else begin
      run_count <= '0;
    end
  end

  // Check room for the token
  assign new_segment  = !segment_open || token_run != last_run;
  assign token_room   = !((wr_ptr[9] != rd_ptr[9]) && (wr_ptr[8:0] == rd_ptr[8:0]));
  assign segment_room = !((segment_wr[3] != segment_rd[3]) && (segment_wr[2:0] == segment_rd[2:0]));
  assign accept       = token_valid && token_room;
  assign lost         = (token_valid && !accept) || (cur_valid && cur_replaced);

  // Write the token and record where each segment starts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_wr_en     <= 1'b0;
      ram_wr_addr   <= '0;
      ram_wr_data   <= '0;
      wr_ptr        <= '0;
      segments      <= '0;
      segment_wr    <= '0;
      segment_open  <= 1'b0;
      last_run      <= 1'b0;
      overflow_gray <= '0;
    end else if (!core_alive) begin
      ram_wr_en     <= 1'b0;
      wr_ptr        <= '0;
      segment_wr    <= '0;
      segment_open  <= 1'b0;
      overflow_gray <= '0;
    end else begin
      ram_wr_en   <= accept;
      ram_wr_addr <= wr_ptr[8:0];
      ram_wr_data <= {token_run, token_word};
      if (accept) begin
        wr_ptr       <= wr_ptr + 10'd1;
        segment_open <= 1'b1;
        last_run     <= token_run;
      end
      if (accept && new_segment) begin
        for (int slot = 0; slot < 8; slot++) begin
          if (segment_wr[2:0] == slot[2:0]) begin
            segments[11 * slot +: 11] <= {token_run, wr_ptr};
          end
        end
        segment_wr <= segment_wr + 4'd1;
      end
      if (lost) begin
        overflow_gray <= {overflow_gray[0], !overflow_gray[1]};
      end
    end
  end

  // Report the core down once the pointers cleared for it are published
  // The core datapath reset also clears the report at once, so that a report from before a reset that passes while
  // this clock is stopped is never taken as seen after it.
  assign report_clear_n = rst_n & rst_core_n;

  always_ff @(posedge clk or negedge report_clear_n) begin
    if (!report_clear_n) begin
      core_down_q    <= 1'b0;
      core_down_seen <= 1'b0;
    end else begin
      core_down_q    <= !core_alive;
      core_down_seen <= core_down_q;
    end
  end

  // Publish both write pointers in Gray code
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_gray         <= '0;
      segment_wr_gray <= '0;
    end else begin
      wr_gray         <= wr_ptr ^ (wr_ptr >> 1);
      segment_wr_gray <= segment_wr ^ (segment_wr >> 1);
    end
  end

  // Check that every new segment finds a record
  assert property (@(posedge clk) disable iff (!rst_n) core_alive && token_valid && new_segment |-> segment_room);

endmodule
