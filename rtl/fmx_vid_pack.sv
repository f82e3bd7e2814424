// Video token planner

module fmx_vid_pack (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pix_rst_n,
  output logic        core_up,
  input  logic        core_down_seen,
  output logic        ram_rd_en,
  output logic [8:0]  ram_rd_addr,
  input  logic [23:0] ram_rd_data,
  input  logic [9:0]  wr_gray,
  output logic [9:0]  rd_gray,
  input  logic [87:0] segments,
  input  logic [3:0]  segment_wr_gray,
  output logic [3:0]  segment_rd_gray,
  input  logic [1:0]  overflow_gray,
  output logic        cnt_ingress_overflow,
  input  logic        vid_plan_req,
  input  logic [6:0]  vid_plan_cap,
  output logic        vid_plan_ack,
  output logic [6:0]  vid_plan_pix_a,
  output logic [6:0]  vid_plan_run,
  output logic [6:0]  vid_plan_pix_b,
  input  logic        vid_pop,
  output logic [23:0] vid_word
);

  localparam int WORD_SLOTS = 4;

  logic        pix_alive;
  logic        pix_up;
  logic        down_seen_sync;
  logic [1:0]  down_seen_q;
  logic [9:0]  wr_gray_sync;
  logic [9:0]  wr_gray_q;
  logic [9:0]  wr_gray_qq;
  logic [9:0]  wr_ptr;
  logic [3:0]  segment_wr_sync;
  logic [3:0]  segment_wr;
  logic [3:0]  copied_wr;
  logic [10:0] record_copy [8];
  logic [1:0]  overflow_sync;
  logic [1:0]  overflow_q;
  logic [1:0]  overflow_seen;

  logic [9:0]  fetch_ptr;
  logic        issue;
  logic [2:0]  read_pipe;
  logic [2:0]  credits;
  logic [23:0] word_slot [WORD_SLOTS];
  logic [1:0]  slot_wr_idx;
  logic [1:0]  slot_rd_idx;
  logic [2:0]  slot_count;
  logic        pop;
  logic        pop_slot;
  logic [7:0]  outstanding;
  logic [7:0]  owed;

  logic [9:0]  plan_ptr;
  logic [3:0]  segment_rd;
  logic [3:0]  known;
  logic        planning;
  logic [2:0]  record_index [4];
  logic        record_run [4];
  logic [9:0]  record_start [4];
  logic [9:0]  written;
  logic [9:0]  distance [1:3];
  logic        visible [1:3];
  logic [9:0]  edge_at [0:3];
  logic [7:0]  seg_size [3];
  logic        head_empty;

  logic        plan_req_q;
  logic [6:0]  plan_cap_q;
  logic        first_run;
  logic [7:0]  group_a;
  logic [7:0]  group_r;
  logic [7:0]  group_b;
  logic [6:0]  take_a;
  logic        stage_b;
  logic        first_run_b;
  logic [2:0]  visible_b;
  logic [7:0]  seg_size_b [3];
  logic [6:0]  take_a_b;
  logic [6:0]  left_a_b;
  logic        all_a_b;
  logic [7:0]  group_r_b;
  logic [7:0]  group_b_b;
  logic [6:0]  take_r;
  logic        stage_c;
  logic        first_run_c;
  logic [2:0]  visible_c;
  logic [7:0]  seg_size_c [3];
  logic [6:0]  take_a_c;
  logic [6:0]  take_r_c;
  logic [6:0]  left_r_c;
  logic        all_r_c;
  logic [7:0]  group_b_c;
  logic [6:0]  take_b;
  logic [6:0]  taken [3];
  logic [1:0]  drops;
  logic [9:0]  plan_total;

  // Synchronize the pixel reset, both write pointers and the overflow count
  fmx_sync #(.WIDTH(1)) u_pix_rst_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (pix_rst_n),
    .q     (pix_up)
  );

  // Come up only after the pixel side has seen this side down
  // The pixel side misses a whole core reset while its clock is stopped and still publishes its old pointers. Its
  // report is high for seen, because the synchronizer clears to 0 and must read as not seen after this side's reset.
  // The cleared write pointer crosses two cycles later than the report, so it is trusted three cycles after it.
  fmx_sync #(.WIDTH(1)) u_down_seen_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_down_seen),
    .q     (down_seen_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      down_seen_q <= '0;
      core_up     <= 1'b0;
    end else begin
      down_seen_q <= {down_seen_q[0], down_seen_sync};
      core_up     <= core_up || down_seen_q[1];
    end
  end

  assign pix_alive = pix_up && core_up;

  fmx_sync #(.WIDTH(10)) u_wr_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (wr_gray),
    .q     (wr_gray_sync)
  );

  fmx_sync #(.WIDTH(4)) u_segment_wr_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (segment_wr_gray),
    .q     (segment_wr_sync)
  );

  fmx_sync #(.WIDTH(2)) u_overflow_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (overflow_gray),
    .q     (overflow_sync)
  );

  // Delay the crossed counts so that a pixel reset is seen first, then a segment record, then its tokens.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_gray_q  <= '0;
      wr_gray_qq <= '0;
      overflow_q <= '0;
    end else begin
      wr_gray_q  <= wr_gray_sync;
      wr_gray_qq <= wr_gray_q;
      overflow_q <= overflow_sync;
    end
  end

  // Convert the write pointers to binary
  always_comb begin
    for (int i = 0; i < 10; i++) begin
      wr_ptr[i] = ^(wr_gray_qq >> i);
    end
    for (int i = 0; i < 4; i++) begin
      segment_wr[i] = ^(segment_wr_sync >> i);
    end
  end

  // Copy each segment record that the write pointer shows, until it is planned
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 8; i++) begin
        record_copy[i] <= '0;
      end
      copied_wr <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (3'(i) - segment_rd[2:0] < 3'(segment_wr - segment_rd) || segment_wr - segment_rd == 4'd8) begin
          record_copy[i] <= segments[11 * i +: 11];
        end
      end
      copied_wr <= segment_wr;
    end
  end

  // Count ingress overflows one a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_seen        <= '0;
      cnt_ingress_overflow <= 1'b0;
    end else if (!pix_alive) begin
      overflow_seen        <= '0;
      cnt_ingress_overflow <= 1'b0;
    end else begin
      cnt_ingress_overflow <= overflow_q != overflow_seen;
      if (overflow_q != overflow_seen) begin
        overflow_seen <= {overflow_seen[0], !overflow_seen[1]};
      end
    end
  end

  // Fetch tokens ahead of the multiplexer while word slots are free
  assign pop      = vid_pop;
  assign pop_slot = vid_pop && owed == '0;
  assign issue    = pix_alive && (fetch_ptr != wr_ptr) && (credits != 3'(WORD_SLOTS) || pop_slot);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_rd_en   <= 1'b0;
      ram_rd_addr <= '0;
      fetch_ptr   <= '0;
      read_pipe   <= '0;
      credits     <= '0;
    end else if (!pix_alive) begin
      ram_rd_en <= 1'b0;
      fetch_ptr <= '0;
      read_pipe <= '0;
      credits   <= '0;
    end else begin
      ram_rd_en   <= issue;
      ram_rd_addr <= fetch_ptr[8:0];
      read_pipe   <= {read_pipe[1:0], issue};
      credits     <= credits + 3'(issue) - 3'(pop_slot);
      if (issue) begin
        fetch_ptr <= fetch_ptr + 10'd1;
      end
    end
  end

  // Publish the fetch pointer and the segment read pointer in Gray code
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_gray         <= '0;
      segment_rd_gray <= '0;
    end else begin
      rd_gray         <= fetch_ptr ^ (fetch_ptr >> 1);
      segment_rd_gray <= segment_rd ^ (segment_rd >> 1);
    end
  end

  // Queue fetched tokens for the multiplexer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < WORD_SLOTS; i++) begin
        word_slot[i] <= '0;
      end
      slot_wr_idx <= '0;
      slot_rd_idx <= '0;
      slot_count  <= '0;
    end else if (!pix_alive) begin
      slot_wr_idx <= '0;
      slot_rd_idx <= '0;
      slot_count  <= '0;
    end else begin
      if (read_pipe[2]) begin
        word_slot[slot_wr_idx] <= ram_rd_data;
        slot_wr_idx            <= slot_wr_idx + 2'd1;
      end
      if (pop_slot) begin
        slot_rd_idx <= slot_rd_idx + 2'd1;
      end
      slot_count <= slot_count + 3'(read_pipe[2]) - 3'(pop_slot);
    end
  end

  // Serve planned tokens lost to a pixel reset as zero words, so that the plan still holds.
  assign vid_word = (owed != '0) ? 24'h000000 : word_slot[slot_rd_idx];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
      owed        <= '0;
    end else begin
      outstanding <= outstanding + (stage_c ? 8'(plan_total) : 8'd0) - 8'(pop);
      if (!pix_alive) begin
        owed <= outstanding + (stage_c ? 8'(plan_total) : 8'd0) - 8'(pop);
      end else if (pop && owed != '0) begin
        owed <= owed - 8'd1;
      end
    end
  end

  // Read the head segment record and the three after it
  // Plan nothing until the pixel side is up, because the pointers and records it published before a missed core
  // reset are still crossing.
  assign known    = pix_alive ? copied_wr - segment_rd : 4'd0;
  assign written  = pix_alive ? wr_ptr - plan_ptr : 10'd0;
  assign planning = plan_req_q || stage_b || stage_c;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      record_index[i] = segment_rd[2:0] + 3'(i);
      record_run[i]   = record_copy[record_index[i]][10];
      record_start[i] = record_copy[record_index[i]][9:0];
    end
    edge_at[0] = '0;
    for (int i = 1; i < 4; i++) begin
      distance[i] = record_start[i] - plan_ptr;
      visible[i]  = known > 4'(i) && distance[i] <= written;
      edge_at[i]  = visible[i] ? distance[i] : written;
    end
    for (int i = 0; i < 3; i++) begin
      seg_size[i] = (edge_at[i+1] - edge_at[i] > 10'd255) ? 8'd255 : 8'(edge_at[i+1] - edge_at[i]);
    end
    head_empty = visible[1] && distance[1] == '0;
    first_run  = known != '0 && record_run[0];
    group_a    = first_run ? 8'd0 : seg_size[0];
    group_r    = first_run ? seg_size[0] : seg_size[1];
    group_b    = first_run ? seg_size[1] : seg_size[2];
    take_a     = (group_a < 8'(plan_cap_q)) ? 7'(group_a) : plan_cap_q;
  end

  // Plan pixels, runs, pixels over three cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plan_req_q  <= 1'b0;
      plan_cap_q  <= '0;
      stage_b     <= 1'b0;
      first_run_b <= 1'b0;
      visible_b   <= '0;
      take_a_b    <= '0;
      left_a_b    <= '0;
      all_a_b     <= 1'b0;
      group_r_b   <= '0;
      group_b_b   <= '0;
      stage_c     <= 1'b0;
      first_run_c <= 1'b0;
      visible_c   <= '0;
      take_a_c    <= '0;
      take_r_c    <= '0;
      left_r_c    <= '0;
      all_r_c     <= 1'b0;
      group_b_c   <= '0;
      for (int i = 0; i < 3; i++) begin
        seg_size_b[i] <= '0;
        seg_size_c[i] <= '0;
      end
    end else begin
      plan_req_q  <= vid_plan_req && !planning;
      plan_cap_q  <= vid_plan_cap;
      stage_b     <= plan_req_q;
      first_run_b <= first_run;
      visible_b   <= {visible[3], visible[2], visible[1]};
      take_a_b    <= take_a;
      left_a_b    <= plan_cap_q - take_a;
      all_a_b     <= 8'(take_a) == group_a;
      group_r_b   <= group_r;
      group_b_b   <= group_b;
      stage_c     <= stage_b;
      first_run_c <= first_run_b;
      visible_c   <= visible_b;
      take_a_c    <= take_a_b;
      take_r_c    <= take_r;
      left_r_c    <= left_a_b - take_r;
      all_r_c     <= all_a_b && 8'(take_r) == group_r_b;
      group_b_c   <= group_b_b;
      for (int i = 0; i < 3; i++) begin
        seg_size_b[i] <= seg_size[i];
        seg_size_c[i] <= seg_size_b[i];
      end
    end
  end

  always_comb begin
    take_r = '0;
    if (all_a_b) begin
      take_r = (group_r_b < 8'(left_a_b)) ? 7'(group_r_b) : left_a_b;
    end
    take_b = '0;
    if (all_r_c) begin
      take_b = (group_b_c < 8'(left_r_c)) ? 7'(group_b_c) : left_r_c;
    end
  end

  // Advance past the plan and drop the segments it used up
  always_comb begin
    taken[0] = first_run_c ? take_r_c : take_a_c;
    taken[1] = first_run_c ? take_b : take_r_c;
    taken[2] = first_run_c ? 7'd0 : take_b;
    drops = 2'd0;
    if (visible_c[0] && 8'(taken[0]) == seg_size_c[0]) begin
      drops = 2'd1;
      if (visible_c[1] && 8'(taken[1]) == seg_size_c[1]) begin
        drops = 2'd2;
        if (visible_c[2] && 8'(taken[2]) == seg_size_c[2]) begin
          drops = 2'd3;
        end
      end
    end
    plan_total = 10'(take_a_c) + 10'(take_r_c) + 10'(take_b);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plan_ptr   <= '0;
      segment_rd <= '0;
    end else if (!pix_alive) begin
      plan_ptr   <= '0;
      segment_rd <= '0;
    end else if (stage_c) begin
      plan_ptr   <= plan_ptr + plan_total;
      segment_rd <= segment_rd + 4'(drops);
    end else if (!planning && head_empty) begin
      segment_rd <= segment_rd + 4'd1;
    end
  end

  // Answer the plan
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vid_plan_ack   <= 1'b0;
      vid_plan_pix_a <= '0;
      vid_plan_run   <= '0;
      vid_plan_pix_b <= '0;
    end else begin
      vid_plan_ack <= stage_c;
      if (stage_c) begin
        vid_plan_pix_a <= take_a_c;
        vid_plan_run   <= take_r_c;
        vid_plan_pix_b <= take_b;
      end
    end
  end

  // Check the multiplexer's side of the interface
  assert property (@(posedge clk) disable iff (!rst_n) vid_pop |-> outstanding != '0);
  assert property (@(posedge clk) disable iff (!rst_n) vid_pop && owed == '0 |-> slot_count != '0);
  assert property (@(posedge clk) disable iff (!rst_n) vid_plan_req |-> !planning);

endmodule
