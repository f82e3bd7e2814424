// Delay ring read and correction

module fmx_rs_correct (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            flush,
  input  logic            read_start,
  input  logic [7:0]      read_base,
  input  logic            load,
  input  logic [3:0]      error_count,
  input  logic [4:0]      length,
  input  logic            sf,
  input  logic [7:0][6:0] error_word,
  input  logic [7:0][1:0] error_slot,
  input  logic [7:0][7:0] error_value,
  output logic            ram_read_enable,
  output logic [7:0]      ram_read_address,
  input  logic [23:0]     ram_read_data,
  output logic [23:0]     dec_out_word,
  output logic            dec_out_valid,
  output logic            dec_out_first,
  output logic            dec_out_last,
  output logic            dec_out_sf,
  output logic            dec_out_fail,
  output logic [3:0]      dec_out_nerr,
  output logic [15:0]     dec_out_tail
);

  logic            reading;
  logic            read_tail;
  logic [6:0]      read_index;
  logic [7:0]      tail_address;
  logic            fetch_valid;
  logic            fetch_tail;
  logic [6:0]      fetch_index;
  logic            data_valid;
  logic            data_tail;
  logic [6:0]      data_index;

  logic [7:0]      fix_enable;
  logic [7:0][6:0] fix_word;
  logic [7:0][1:0] fix_slot;
  logic [7:0][7:0] fix_value;
  logic            fail;
  logic [3:0]      corrected;
  logic            codeword_sf;

  logic [2:0][7:0] fix_mask;
  logic [23:0]     fixed_word;
  logic            deliver;

  assign ram_read_enable = reading;

  // Word 79 lies 79 places after word 0 in the ring of 255
  assign tail_address = (read_base >= 8'd176) ? read_base - 8'd176 : read_base + 8'd79;

  // Read word 79 once for the tail, then words 0..79 of the codeword from the ring
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading          <= 1'b0;
      read_tail        <= 1'b0;
      read_index       <= '0;
      ram_read_address <= '0;
    end else if (flush) begin
      reading   <= 1'b0;
      read_tail <= 1'b0;
    end else if (read_start) begin
      reading          <= 1'b1;
      read_tail        <= 1'b1;
      read_index       <= 7'd79;
      ram_read_address <= tail_address;
    end else if (read_tail) begin
      read_tail        <= 1'b0;
      read_index       <= '0;
      ram_read_address <= read_base;
    end else if (reading) begin
      reading          <= (read_index != 7'd79);
      read_index       <= read_index + 7'd1;
      ram_read_address <= (ram_read_address == 8'd254) ? 8'd0 : ram_read_address + 8'd1;
    end
  end

  // Follow the read latency of the ring
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_tail  <= 1'b0;
      fetch_index <= '0;
      data_valid  <= 1'b0;
      data_tail   <= 1'b0;
      data_index  <= '0;
    end else begin
      fetch_valid <= reading && !read_tail && !flush;
      fetch_tail  <= read_tail && !flush;
      fetch_index <= read_index;
      data_valid  <= fetch_valid && !flush;
      data_tail   <= fetch_tail && !flush;
      data_index  <= fetch_index;
    end
  end

  // Take the error list just before the codeword's tail comes back
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fix_enable  <= '0;
      fix_word    <= '0;
      fix_slot    <= '0;
      fix_value   <= '0;
      fail        <= 1'b0;
      corrected   <= '0;
      codeword_sf <= 1'b0;
    end else if (load) begin
      for (int entry = 0; entry < 8; entry++) begin
        fix_enable[entry] <= (entry < int'(error_count)) && ({1'b0, error_count} == length);
      end
      fix_word    <= error_word;
      fix_slot    <= error_slot;
      fix_value   <= error_value;
      fail        <= ({1'b0, error_count} != length);
      corrected   <= ({1'b0, error_count} == length) ? error_count : 4'd0;
      codeword_sf <= sf;
    end
  end

  // Correct the symbols of this word
  always_comb begin
    fix_mask = '0;
    for (int entry = 0; entry < 8; entry++) begin
      for (int slot = 0; slot < 3; slot++) begin
        if (fix_enable[entry] && fix_word[entry] == data_index && int'(fix_slot[entry]) == slot) begin
          fix_mask[2 - slot] ^= fix_value[entry];
        end
      end
    end
    fixed_word = ram_read_data ^ fix_mask;
    // Word 79 carries parity symbol 0 in its low byte, which is not passed on
    if (data_index == 7'd79) begin
      fixed_word[7:0] = 8'h00;
    end
  end

  // Register the output word and its flags
  assign deliver = data_valid && !flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_out_word  <= '0;
      dec_out_valid <= 1'b0;
      dec_out_first <= 1'b0;
      dec_out_last  <= 1'b0;
      dec_out_sf    <= 1'b0;
      dec_out_fail  <= 1'b0;
      dec_out_nerr  <= '0;
      dec_out_tail  <= '0;
    end else begin
      dec_out_valid <= deliver;
      dec_out_first <= deliver && (data_index == 7'd0);
      dec_out_last  <= deliver && (data_index == 7'd79);
      dec_out_sf    <= deliver && codeword_sf && (data_index == 7'd0);
      if (deliver) begin
        dec_out_word  <= fixed_word;
        dec_out_fail  <= fail;
        dec_out_nerr  <= corrected;
      end
      if (data_tail) begin
        dec_out_tail  <= fixed_word[23:8];
      end
    end
  end

endmodule
