// Forney error values

module fmx_rs_forney (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            start,
  input  logic            lanes_valid,
  input  logic            lanes_last,
  input  logic [3:0]      lane_root,
  input  logic [3:0][7:0] lane_odd,
  input  logic [3:0][7:0] lane_value,
  input  logic [6:0]      lane_word,
  input  logic [1:0]      lane_slot,
  output logic            busy,
  output logic [3:0]      error_count,
  output logic [7:0][6:0] error_word,
  output logic [7:0][1:0] error_slot,
  output logic [7:0][7:0] error_value
);

  logic            collecting;
  logic            solving;
  logic [2:0]      solve_index;
  logic            product_valid;
  logic [2:0]      product_index;
  logic [7:0]      odd_inverse;
  logic [7:0][7:0] error_odd;

  logic [3:0][3:0] lane_entry;
  logic [3:0][6:0] root_word;
  logic [3:0][1:0] root_slot;
  logic [7:0]      next_inverse;
  logic [7:0]      error_product;

  assign busy = collecting || solving || product_valid;

  // Place each lane's root after those of lower lanes
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_entry[lane] = error_count;
      for (int lower = 0; lower < lane; lower++) begin
        lane_entry[lane] += {3'b000, lane_root[lower]};
      end
      if (int'(lane_slot) + lane >= 3) begin
        root_word[lane] = lane_word + 7'd1;
        root_slot[lane] = 2'(int'(lane_slot) + lane - 3);
      end else begin
        root_word[lane] = lane_word;
        root_slot[lane] = 2'(int'(lane_slot) + lane);
      end
    end
  end

  fmx_gf_inv u_inverse (
    .a       (error_odd[solve_index]),
    .inverse (next_inverse)
  );

  fmx_gf_mul u_multiplier (
    .a       (error_value[product_index]),
    .b       (odd_inverse),
    .product (error_product)
  );

  // Collect roots, then divide each evaluator value by the odd part. Because the roots of
  // g(x) start at alpha^0, Omega(x) over the odd terms of Lambda(x) is the error value itself.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collecting    <= 1'b0;
      solving       <= 1'b0;
      solve_index   <= '0;
      product_valid <= 1'b0;
      product_index <= '0;
      odd_inverse   <= '0;
      error_count   <= '0;
      error_word    <= '0;
      error_slot    <= '0;
      error_odd     <= '0;
      error_value   <= '0;
    end else if (start) begin
      collecting    <= 1'b1;
      solving       <= 1'b0;
      solve_index   <= '0;
      product_valid <= 1'b0;
      error_count   <= '0;
    end else begin
      if (collecting && lanes_valid) begin
        for (int lane = 0; lane < 4; lane++) begin
          for (int entry = 0; entry < 8; entry++) begin
            if (lane_root[lane] && int'(lane_entry[lane]) == entry) begin
              error_word[entry]  <= root_word[lane];
              error_slot[entry]  <= root_slot[lane];
              error_odd[entry]   <= lane_odd[lane];
              error_value[entry] <= lane_value[lane];
            end
          end
        end
        error_count <= lane_entry[3] + {3'b000, lane_root[3]};
        if (lanes_last) begin
          collecting <= 1'b0;
          solving    <= 1'b1;
        end
      end

      if (solving) begin
        odd_inverse   <= next_inverse;
        product_index <= solve_index;
        solve_index   <= solve_index + 3'd1;
        solving       <= (solve_index != 3'd7);
      end
      product_valid <= solving;

      if (product_valid) begin
        error_value[product_index] <= error_product;
      end
    end
  end

endmodule
