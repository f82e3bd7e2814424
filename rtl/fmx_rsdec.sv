// RS(255,239) decoder

module fmx_rsdec #(
  parameter int GF_MULTS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [23:0] dec_in_word,
  input  logic        dec_in_valid,
  input  logic        dec_in_first,
  input  logic        dec_in_sf,
  output logic [23:0] dec_out_word,
  output logic        dec_out_valid,
  output logic        dec_out_first,
  output logic        dec_out_last,
  output logic        dec_out_sf,
  output logic        dec_out_fail,
  output logic [3:0]  dec_out_nerr,
  output logic [15:0] dec_out_tail,
  input  logic        dec_flush,
  output logic        ram_write_enable,
  output logic [7:0]  ram_write_address,
  output logic [23:0] ram_write_data,
  output logic        ram_read_enable,
  output logic [7:0]  ram_read_address,
  input  logic [23:0] ram_read_data
);

  // Slot events, counted from the load that opens each slot. Reading starts three cycles
  // before the slot ends with one read of word 79, and the error list is handed over
  // before that word comes back, so that the corrected tail leaves a cycle ahead of
  // word 0. Word 0 is still read two cycles before the slot ends.
  localparam logic [6:0] SLOT_LAST  = 7'd84;
  localparam logic [6:0] READ_START = 7'd81;
  localparam logic [6:0] HANDOFF    = 7'd83;

  logic [6:0]       word_count;
  logic             accept;
  logic             in_valid;
  logic             in_first;
  logic             in_last;
  logic             in_sf;
  logic [23:0]      in_word;
  logic [7:0]       write_pointer;

  logic             syndrome_done;
  logic [7:0]       syndrome_base;
  logic             syndrome_sf;
  logic [15:0][7:0] syndrome;

  logic             solver_start;
  logic             solver_slot;
  logic [6:0]       solver_timer;
  logic [7:0]       solver_base;
  logic             solver_sf;
  logic             solver_busy;
  logic             solver_enable;
  logic             solver_clk;
  logic [8:1][7:0]  locator;
  logic [7:0][7:0]  evaluator;
  logic [4:0]       solver_length;

  logic             search_start;
  logic             search_slot;
  logic [6:0]       search_timer;
  logic [7:0]       search_base;
  logic             search_sf;
  logic [4:0]       search_length;
  logic             search_enable;
  logic             search_clk;
  logic             chien_busy;
  logic             forney_busy;
  logic             lanes_valid;
  logic             lanes_last;
  logic [3:0]       lane_root;
  logic [3:0][7:0]  lane_odd;
  logic [3:0][7:0]  lane_value;
  logic [6:0]       lane_word;
  logic [1:0]       lane_slot;
  logic [3:0]       error_count;
  logic [7:0][6:0]  error_word;
  logic [7:0][1:0]  error_slot;
  logic [7:0][7:0]  error_value;

  logic             read_start;
  logic             handoff;

  // Count the words of each codeword from its first word
  assign accept = dec_in_valid && (dec_in_first || word_count != 7'd0) && !dec_flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count <= '0;
      in_valid   <= 1'b0;
      in_first   <= 1'b0;
      in_last    <= 1'b0;
      in_sf      <= 1'b0;
      in_word    <= '0;
    end else begin
      in_valid <= accept;
      in_first <= accept && dec_in_first;
      in_last  <= accept && !dec_in_first && (word_count == 7'd84);
      if (dec_flush) begin
        word_count <= '0;
      end else if (accept) begin
        if (dec_in_first) begin
          word_count <= 7'd1;
        end else begin
          word_count <= (word_count == 7'd84) ? 7'd0 : word_count + 7'd1;
        end
        in_word <= dec_in_word;
        in_sf   <= dec_in_sf;
      end
    end
  end

  // Write every word into the ring
  assign ram_write_enable  = in_valid;
  assign ram_write_address = write_pointer;
  assign ram_write_data    = in_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      syndrome_base <= '0;
      syndrome_sf   <= 1'b0;
      syndrome_done <= 1'b0;
    end else begin
      syndrome_done <= in_valid && in_last && !dec_flush;
      if (in_valid) begin
        write_pointer <= (write_pointer == 8'd254) ? 8'd0 : write_pointer + 8'd1;
      end
      if (in_valid && in_first) begin
        syndrome_base <= write_pointer;
        syndrome_sf   <= in_sf;
      end
    end
  end

  // Accumulate syndromes in slot 1
  fmx_rs_syndrome u_syndrome (
    .clk      (clk),
    .rst_n    (rst_n),
    .valid    (in_valid),
    .first    (in_first),
    .word     (in_word),
    .syndrome (syndrome)
  );

  // Solve in slot 2, 85 cycles from the load
  assign solver_start = syndrome_done;

  // Events are registered a cycle ahead to keep their wide fanout off the timer compare
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      solver_slot  <= 1'b0;
      solver_timer <= '0;
      solver_base  <= '0;
      solver_sf    <= 1'b0;
      search_start <= 1'b0;
    end else if (dec_flush) begin
      solver_slot  <= 1'b0;
      search_start <= 1'b0;
    end else begin
      search_start <= solver_slot && !solver_start && (solver_timer == SLOT_LAST - 7'd1);
      if (solver_start) begin
        solver_slot  <= 1'b1;
        solver_timer <= '0;
        solver_base  <= syndrome_base;
        solver_sf    <= syndrome_sf;
      end else if (solver_slot) begin
        solver_slot  <= !search_start;
        solver_timer <= solver_timer + 7'd1;
      end
    end
  end

  assign solver_enable = solver_start || (solver_slot && solver_busy);

  fmx_clk_gate u_solver_gate (
    .clk     (clk),
    .enable  (solver_enable),
    .scan_en (scan_en),
    .gclk    (solver_clk)
  );

  fmx_rs_solver #(
    .GF_MULTS (GF_MULTS)
  ) u_solver (
    .clk       (solver_clk),
    .rst_n     (rst_n),
    .start     (solver_start),
    .syndrome  (syndrome),
    .busy      (solver_busy),
    .locator   (locator),
    .evaluator (evaluator),
    .length    (solver_length)
  );

  // Search and find error values in slot 3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_slot   <= 1'b0;
      search_timer  <= '0;
      search_base   <= '0;
      search_sf     <= 1'b0;
      search_length <= '0;
      read_start    <= 1'b0;
      handoff       <= 1'b0;
    end else if (dec_flush) begin
      search_slot <= 1'b0;
      read_start  <= 1'b0;
      handoff     <= 1'b0;
    end else begin
      read_start <= search_slot && !search_start && (search_timer == READ_START - 7'd1);
      handoff    <= search_slot && !search_start && (search_timer == HANDOFF - 7'd1);
      if (search_start) begin
        search_slot   <= 1'b1;
        search_timer  <= '0;
        search_base   <= solver_base;
        search_sf     <= solver_sf;
        search_length <= solver_length;
      end else if (search_slot) begin
        search_slot  <= !handoff;
        search_timer <= search_timer + 7'd1;
      end
    end
  end

  assign search_enable = search_start || (search_slot && (chien_busy || forney_busy));

  fmx_clk_gate u_search_gate (
    .clk     (clk),
    .enable  (search_enable),
    .scan_en (scan_en),
    .gclk    (search_clk)
  );

  fmx_rs_chien u_chien (
    .clk         (search_clk),
    .rst_n       (rst_n),
    .start       (search_start),
    .locator     (locator),
    .evaluator   (evaluator),
    .busy        (chien_busy),
    .lanes_valid (lanes_valid),
    .lanes_last  (lanes_last),
    .lane_root   (lane_root),
    .lane_odd    (lane_odd),
    .lane_value  (lane_value),
    .lane_word   (lane_word),
    .lane_slot   (lane_slot)
  );

  fmx_rs_forney u_forney (
    .clk         (search_clk),
    .rst_n       (rst_n),
    .start       (search_start),
    .lanes_valid (lanes_valid),
    .lanes_last  (lanes_last),
    .lane_root   (lane_root),
    .lane_odd    (lane_odd),
    .lane_value  (lane_value),
    .lane_word   (lane_word),
    .lane_slot   (lane_slot),
    .busy        (forney_busy),
    .error_count (error_count),
    .error_word  (error_word),
    .error_slot  (error_slot),
    .error_value (error_value)
  );

  // Read each word just before the third codeword after it overwrites the word
  fmx_rs_correct u_correct (
    .clk              (clk),
    .rst_n            (rst_n),
    .flush            (dec_flush),
    .read_start       (read_start),
    .read_base        (search_base),
    .load             (handoff),
    .error_count      (error_count),
    .length           (search_length),
    .sf               (search_sf),
    .error_word       (error_word),
    .error_slot       (error_slot),
    .error_value      (error_value),
    .ram_read_enable  (ram_read_enable),
    .ram_read_address (ram_read_address),
    .ram_read_data    (ram_read_data),
    .dec_out_word     (dec_out_word),
    .dec_out_valid    (dec_out_valid),
    .dec_out_first    (dec_out_first),
    .dec_out_last     (dec_out_last),
    .dec_out_sf       (dec_out_sf),
    .dec_out_fail     (dec_out_fail),
    .dec_out_nerr     (dec_out_nerr),
    .dec_out_tail     (dec_out_tail)
  );

endmodule
