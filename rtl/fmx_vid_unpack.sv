// Video egress writer

module fmx_vid_unpack (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pix_rst_n,
  output logic        core_up,
  input  logic        core_down_seen,
  input  logic [23:0] rx_vid_word,
  input  logic        rx_vid_is_run,
  input  logic        rx_vid_valid,
  output logic        ram0_wr_en,
  output logic        ram1_wr_en,
  output logic [8:0]  ram_wr_addr,
  output logic [24:0] ram_wr_data,
  output logic        written_req,
  output logic [10:0] written_items,
  output logic [16:0] written_clocks,
  input  logic        written_ack,
  input  logic [11:0] fill_held,
  input  logic [10:0] rd_gray,
  input  logic [1:0]  underflow_gray,
  output logic [11:0] stat_fill,
  output logic        cnt_egress_overflow,
  output logic        cnt_egress_underflow
);

  logic        pix_alive;
  logic        pix_up;
  logic        down_seen_sync;
  logic [1:0]  down_seen_q;
  logic        ack_sync;
  logic [10:0] rd_gray_sync;
  logic [10:0] rd_gray_q;
  logic [10:0] rd_ptr;
  logic [1:0]  underflow_sync;
  logic [1:0]  underflow_q;
  logic [1:0]  underflow_seen;
  logic [10:0] wr_ptr;
  logic [16:0] wr_clocks;
  logic [10:0] next_ptr;
  logic [16:0] next_clocks;
  logic        full;
  logic        accept;
  logic        launch;

  // Synchronize the pixel side
  fmx_sync #(.WIDTH(1)) u_pix_rst_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (pix_rst_n),
    .q     (pix_up)
  );

  // Come up only after the pixel side has seen this side down
  // The pixel side misses a whole core reset while its clock is stopped and still publishes its old read pointer.
  // Its report is high for seen, because the synchronizer clears to 0 and must read as not seen after this side's
  // reset. The cleared read pointer crosses one cycle later than the report, so it is trusted three cycles after it.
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

  fmx_sync #(.WIDTH(1)) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (written_ack),
    .q     (ack_sync)
  );

  fmx_sync #(.WIDTH(11)) u_rd_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rd_gray),
    .q     (rd_gray_sync)
  );

  fmx_sync #(.WIDTH(2)) u_underflow_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (underflow_gray),
    .q     (underflow_sync)
  );

  // Delay the crossed counts one cycle so that a pixel reset is always seen before the values it clears.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_gray_q   <= '0;
      underflow_q <= '0;
    end else begin
      rd_gray_q   <= rd_gray_sync;
      underflow_q <= underflow_sync;
    end
  end

  // Convert the read pointer to binary
  always_comb begin
    for (int i = 0; i < 11; i++) begin
      rd_ptr[i] = ^(rd_gray_q >> i);
    end
  end

  // Write one item a cycle unless the buffer is full
  assign full   = (wr_ptr[10] != rd_ptr[10]) && (wr_ptr[9:0] == rd_ptr[9:0]);
  assign accept = rx_vid_valid && pix_alive && !full;

  // Count the item in both totals
  always_comb begin
    next_ptr    = wr_ptr;
    next_clocks = wr_clocks;
    if (accept && rx_vid_is_run) begin
      next_ptr    = wr_ptr + 11'd1;
      next_clocks = wr_clocks + 17'(rx_vid_word[5:0]) + 17'd1;
    end else if (accept) begin
      next_ptr    = wr_ptr + 11'd1;
      next_clocks = wr_clocks + 17'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram0_wr_en          <= 1'b0;
      ram1_wr_en          <= 1'b0;
      ram_wr_addr         <= '0;
      ram_wr_data         <= '0;
      wr_ptr              <= '0;
      wr_clocks           <= '0;
      cnt_egress_overflow <= 1'b0;
    end else begin
      ram0_wr_en          <= accept && !wr_ptr[9];
      ram1_wr_en          <= accept && wr_ptr[9];
      ram_wr_addr         <= wr_ptr[8:0];
      ram_wr_data         <= {rx_vid_is_run, rx_vid_word};
      cnt_egress_overflow <= rx_vid_valid && pix_alive && full;
      if (!pix_alive) begin
        wr_ptr    <= '0;
        wr_clocks <= '0;
      end else begin
        wr_ptr    <= next_ptr;
        wr_clocks <= next_clocks;
      end
    end
  end

  // Hand the totals over with a toggle as soon as the last hand-over is acknowledged. They include the item accepted in
  // this cycle, which is written a core cycle later, well before the far side can take the totals.
  assign launch = written_req == ack_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_req    <= 1'b0;
      written_items  <= '0;
      written_clocks <= '0;
      stat_fill      <= '0;
    end else if (!pix_alive) begin
      written_req    <= 1'b0;
      written_items  <= '0;
      written_clocks <= '0;
      stat_fill      <= '0;
    end else if (launch) begin
      written_req    <= !written_req;
      written_items  <= next_ptr;
      written_clocks <= next_clocks;
      stat_fill      <= fill_held;
    end
  end

  // Count egress underflows one a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      underflow_seen       <= '0;
      cnt_egress_underflow <= 1'b0;
    end else if (!pix_alive) begin
      underflow_seen       <= '0;
      cnt_egress_underflow <= 1'b0;
    end else begin
      cnt_egress_underflow <= underflow_q != underflow_seen;
      if (underflow_q != underflow_seen) begin
        underflow_seen <= {underflow_seen[0], !underflow_seen[1]};
      end
    end
  end

endmodule
