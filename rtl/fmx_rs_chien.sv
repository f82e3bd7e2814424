// Chien search

module fmx_rs_chien (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            start,
  input  logic [8:1][7:0] locator,
  input  logic [7:0][7:0] evaluator,
  output logic            busy,
  output logic            lanes_valid,
  output logic            lanes_last,
  output logic [3:0]      lane_root,
  output logic [3:0][7:0] lane_odd,
  output logic [3:0][7:0] lane_value,
  output logic [6:0]      lane_word,
  output logic [1:0]      lane_slot
);

  logic [8:1][7:0]       locator_term;
  logic [7:1][7:0]       evaluator_term;
  logic [7:0]            evaluator_constant;
  logic [5:0]            step;
  logic [6:0]            base_word;
  logic [1:0]            base_slot;

  logic [3:0][8:1][7:0]  locator_power;
  logic [3:0][7:1][7:0]  evaluator_power;
  logic [3:0][7:0]       odd_sum;
  logic [3:0][7:0]       even_sum;
  logic [3:0][7:0]       value_sum;
  logic [3:0]            root;

  // Lane l of step c tests symbol 4c + l at x = alpha^(4c + l + 1)
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    for (genvar j = 1; j <= 8; j++) begin : g_locator
      fmx_gf_cmul #(.POWER(j * (lane + 1))) u_locator (
        .a       (locator_term[j]),
        .product (locator_power[lane][j])
      );
    end
    for (genvar j = 1; j <= 7; j++) begin : g_evaluator
      fmx_gf_cmul #(.POWER(j * (lane + 1))) u_evaluator (
        .a       (evaluator_term[j]),
        .product (evaluator_power[lane][j])
      );
    end
  end

  // Sum the terms of each lane
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      odd_sum[lane]   = locator_power[lane][1] ^ locator_power[lane][3] ^ locator_power[lane][5] ^ locator_power[lane][7];
      even_sum[lane]  = 8'h01 ^ locator_power[lane][2] ^ locator_power[lane][4] ^ locator_power[lane][6] ^ locator_power[lane][8];
      value_sum[lane] = evaluator_constant;
      for (int j = 1; j <= 7; j++) begin
        value_sum[lane] ^= evaluator_power[lane][j];
      end
      root[lane] = (odd_sum[lane] == even_sum[lane]);
    end
    // Position 255 does not exist
    if (step == 6'd63) begin
      root[3] = 1'b0;
    end
  end

  // Step the terms by alpha^4j, which lane 3 has already formed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy               <= 1'b0;
      step               <= '0;
      base_word          <= '0;
      base_slot          <= '0;
      locator_term       <= '0;
      evaluator_term     <= '0;
      evaluator_constant <= '0;
    end else if (start) begin
      busy               <= 1'b1;
      step               <= '0;
      base_word          <= '0;
      base_slot          <= '0;
      locator_term       <= locator;
      evaluator_term     <= evaluator[7:1];
      evaluator_constant <= evaluator[0];
    end else if (busy) begin
      busy           <= (step != 6'd63);
      step           <= step + 6'd1;
      locator_term   <= locator_power[3];
      evaluator_term <= evaluator_power[3];
      if (base_slot == 2'd2) begin
        base_slot <= 2'd0;
        base_word <= base_word + 7'd2;
      end else begin
        base_slot <= base_slot + 2'd1;
        base_word <= base_word + 7'd1;
      end
    end
  end

  // Register the lane results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lanes_valid <= 1'b0;
      lanes_last  <= 1'b0;
      lane_root   <= '0;
      lane_odd    <= '0;
      lane_value  <= '0;
      lane_word   <= '0;
      lane_slot   <= '0;
    end else begin
      lanes_valid <= busy && !start;
      lanes_last  <= busy && !start && (step == 6'd63);
      lane_root   <= root & {4{busy && !start}};
      lane_odd    <= odd_sum;
      lane_value  <= value_sum;
      lane_word   <= base_word;
      lane_slot   <= base_slot;
    end
  end

endmodule
