// Video egress reader

module fmx_vid_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_core_n,
  input  logic        core_up,
  output logic        core_down_seen,
  input  logic        role,
  input  logic        oe_pix,
  output logic        ram0_rd_en,
  output logic        ram1_rd_en,
  output logic [8:0]  ram_rd_addr,
  input  logic [24:0] ram0_rd_data,
  input  logic [24:0] ram1_rd_data,
  input  logic        written_req,
  input  logic [10:0] written_items,
  input  logic [16:0] written_clocks,
  output logic        written_ack,
  output logic [11:0] fill_held,
  output logic [10:0] rd_gray,
  output logic [1:0]  underflow_gray,
  input  logic        fill_reached,
  output logic [11:0] fill,
  output logic        running,
  output logic [23:0] pix_data_o,
  output logic        pix_hs_o,
  output logic        pix_vs_o,
  output logic        pix_de_o,
  output logic        pix_oe
);

  localparam int ITEM_SLOTS = 4;

  logic        core_alive;
  logic        core_down_q;
  logic        report_clear_n;
  logic        req_sync;
  logic        take_totals;
  logic [10:0] items_seen;
  logic [16:0] clocks_seen;
  logic [16:0] clocks_out;
  logic [16:0] fill_wide;

  logic [10:0] rd_ptr;
  logic        issue;
  logic [2:0]  read_pipe;
  logic [1:0]  bank_pipe;
  logic [2:0]  credits;
  logic [24:0] read_item;

  logic [24:0] item_slot [ITEM_SLOTS];
  logic [1:0]  item_wr_idx;
  logic [1:0]  item_rd_idx;
  logic [2:0]  item_count;
  logic        item_valid;
  logic        item_run;
  logic [23:0] item_word;
  logic [5:0]  run_done;
  logic        item_last;
  logic        take;
  logic        underflow;
  logic        sending;
  logic        last_hs;
  logic        last_vs;

  // Synchronize the core state and the write handshake
  fmx_sync #(.WIDTH(1)) u_core_up_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_up),
    .q     (core_alive)
  );

  fmx_sync #(.WIDTH(1)) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (written_req),
    .q     (req_sync)
  );

  // Take the written totals at each toggle and return the fill
  assign take_totals = core_alive && req_sync != written_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_ack <= 1'b0;
      items_seen  <= '0;
      clocks_seen <= '0;
      fill_held   <= '0;
    end else if (!core_alive) begin
      written_ack <= 1'b0;
      items_seen  <= '0;
      clocks_seen <= '0;
      fill_held   <= '0;
    end else if (take_totals) begin
      written_ack <= req_sync;
      items_seen  <= written_items;
      clocks_seen <= written_clocks;
      fill_held   <= fill;
    end
  end

  // Issue egress reads while item slots are free
  assign issue = core_alive && (items_seen != rd_ptr) && (credits != 3'(ITEM_SLOTS) || take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram0_rd_en  <= 1'b0;
      ram1_rd_en  <= 1'b0;
      ram_rd_addr <= '0;
      rd_ptr      <= '0;
      read_pipe   <= '0;
      bank_pipe   <= '0;
      credits     <= '0;
    end else if (!core_alive) begin
      ram0_rd_en <= 1'b0;
      ram1_rd_en <= 1'b0;
      rd_ptr     <= '0;
      read_pipe  <= '0;
      credits    <= '0;
    end else begin
      ram0_rd_en  <= issue && !rd_ptr[9];
      ram1_rd_en  <= issue && rd_ptr[9];
      ram_rd_addr <= rd_ptr[8:0];
      read_pipe   <= {read_pipe[1:0], issue};
      bank_pipe   <= {bank_pipe[0], ram1_rd_en};
      credits     <= credits + 3'(issue) - 3'(take);
      if (issue) begin
        rd_ptr <= rd_ptr + 11'd1;
      end
    end
  end

  // Publish the read pointer in Gray code
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_gray <= '0;
    end else begin
      rd_gray <= rd_ptr ^ (rd_ptr >> 1);
    end
  end

  // Report the core down once the pointer cleared for it is published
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

  // Queue items returned by the RAMs
  assign read_item = bank_pipe[1] ? ram1_rd_data : ram0_rd_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < ITEM_SLOTS; i++) begin
        item_slot[i] <= '0;
      end
      item_wr_idx <= '0;
      item_rd_idx <= '0;
      item_count  <= '0;
    end else if (!core_alive) begin
      item_wr_idx <= '0;
      item_rd_idx <= '0;
      item_count  <= '0;
    end else begin
      if (read_pipe[2]) begin
        item_slot[item_wr_idx] <= read_item;
        item_wr_idx            <= item_wr_idx + 2'd1;
      end
      if (take) begin
        item_rd_idx <= item_rd_idx + 2'd1;
      end
      item_count <= item_count + 3'(read_pipe[2]) - 3'(take);
    end
  end

  assign item_valid = item_count != '0;
  assign item_run   = item_slot[item_rd_idx][24];
  assign item_word  = item_slot[item_rd_idx][23:0];
  assign item_last  = !item_run || run_done == item_word[5:0];

  // Stop the loop as soon as a core reset is seen. Totals taken just before it may already be cleared, and the fill they
  // give must not reach the loop.
  assign running = sending && core_alive;

  // Start once the fill reaches the setpoint, and wait again after an underflow
  assign take      = running && item_valid && item_last;
  assign underflow = running && !item_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending        <= 1'b0;
      run_done       <= '0;
      underflow_gray <= '0;
    end else if (!core_alive) begin
      sending        <= 1'b0;
      run_done       <= '0;
      underflow_gray <= '0;
    end else begin
      if (!sending) begin
        sending <= role && fill_reached && item_valid;
      end else if (underflow) begin
        sending        <= 1'b0;
        underflow_gray <= {underflow_gray[0], !underflow_gray[1]};
      end
      if (take) begin
        run_done <= '0;
      end else if (running && item_valid) begin
        run_done <= run_done + 6'd1;
      end
    end
  end

  // Expand the head item to one entry a pixel clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_data_o <= '0;
      pix_hs_o   <= 1'b0;
      pix_vs_o   <= 1'b0;
      pix_de_o   <= 1'b0;
      last_hs    <= 1'b0;
      last_vs    <= 1'b0;
      clocks_out <= '0;
    end else if (!core_alive) begin
      pix_data_o <= '0;
      pix_hs_o   <= last_hs;
      pix_vs_o   <= last_vs;
      pix_de_o   <= 1'b0;
      clocks_out <= '0;
    end else if (running && item_valid && item_run) begin
      pix_data_o <= '0;
      pix_hs_o   <= item_word[6];
      pix_vs_o   <= item_word[7];
      pix_de_o   <= 1'b0;
      last_hs    <= item_word[6];
      last_vs    <= item_word[7];
      clocks_out <= clocks_out + 17'd1;
    end else if (running && item_valid) begin
      pix_data_o <= item_word;
      pix_hs_o   <= last_hs;
      pix_vs_o   <= last_vs;
      pix_de_o   <= 1'b1;
      clocks_out <= clocks_out + 17'd1;
    end else begin
      pix_data_o <= '0;
      pix_hs_o   <= last_hs;
      pix_vs_o   <= last_vs;
      pix_de_o   <= 1'b0;
    end
  end

  // Measure the fill in pixel clocks
  assign fill_wide = clocks_seen - clocks_out;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= '0;
    end else if (fill_wide[16:12] != '0) begin
      fill <= '1;
    end else begin
      fill <= fill_wide[11:0];
    end
  end

  // Enable the pixel pads in receive
  assign pix_oe = role && oe_pix;

  // Check that a request is taken in the pixel clock after it leaves the synchronizer
  assert property (@(posedge clk) disable iff (!rst_n)
    core_alive && $changed(req_sync) |-> take_totals);

endmodule
