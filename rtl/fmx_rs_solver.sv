// Key-equation solver

module fmx_rs_solver #(
  parameter int GF_MULTS = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic [15:0][7:0] syndrome,
  output logic             busy,
  output logic [8:1][7:0]  locator,
  output logic [7:0][7:0]  evaluator,
  output logic [4:0]       length
);

  localparam int EVALUATOR_PRODUCTS = 28;
  localparam int EVALUATOR_GROUPS   = (EVALUATOR_PRODUCTS + GF_MULTS - 1) / GF_MULTS;
  localparam int COEFFICIENT_GROUPS = (8 + GF_MULTS - 1) / GF_MULTS;
  localparam int GROUPS             = (EVALUATOR_GROUPS > COEFFICIENT_GROUPS) ? EVALUATOR_GROUPS : COEFFICIENT_GROUPS;

  // One flag per kind of step, none while idle
  logic                      in_discrepancy;
  logic                      in_factor;
  logic                      in_update;
  logic                      in_evaluate;
  logic [3:0]                round;
  logic [2:0]                group;
  logic [GROUPS-1:0]         group_hot;

  // The window turns once a round so that window[i] holds S_(r-i). The correction
  // polynomial B(x) keeps its constant term, always 0 or 1, in correction_unit.
  logic [15:0][7:0]          window;
  logic [8:1][7:0]           correction;
  logic                      correction_unit;
  logic [7:0]                accumulator;
  logic [7:0]                factor;
  logic [7:0]                previous_inverse;
  logic                      change;

  logic [7:0]                discrepancy;
  logic [7:0]                discrepancy_inverse;
  logic                      change_now;
  logic [GF_MULTS-1:0][7:0]  operand_a;
  logic [GF_MULTS-1:0][7:0]  operand_b;
  logic [GF_MULTS-1:0][7:0]  product;
  logic [7:0]                product_sum;
  logic [7:1][7:0]           evaluator_sum;
  int                        discrepancy_terms;
  int                        update_terms;
  int                        group_reach;
  logic                      last_discrepancy_group;
  logic                      last_update_group;
  logic                      last_evaluator_group;

  assign busy = in_discrepancy || in_factor || in_update || in_evaluate;

  // Form the discrepancy, whose S_r term sits in window[0]
  assign discrepancy = accumulator ^ window[0];
  assign change_now  = (discrepancy != 8'h00) && ({length, 1'b0} <= {2'b00, round});

  fmx_gf_inv u_inverse (
    .a       (discrepancy),
    .inverse (discrepancy_inverse)
  );

  // Count the products that each step still needs
  always_comb begin
    discrepancy_terms      = (round < 4'd8) ? int'(round) : 8;
    update_terms           = (round < 4'd7) ? int'(round) + 1 : 8;
    group_reach            = (int'(group) + 1) * GF_MULTS;
    last_discrepancy_group = (group_reach >= discrepancy_terms);
    last_update_group      = (group_reach >= update_terms);
    last_evaluator_group   = (int'(group) == EVALUATOR_GROUPS - 1);
  end

  // Route operands to the multipliers
  always_comb begin
    operand_a = '0;
    operand_b = '0;
    for (int k = 0; k < GF_MULTS; k++) begin
      for (int g = 0; g * GF_MULTS + k < 8; g++) begin
        operand_a[k] |= {8{in_discrepancy && group_hot[g]}} & locator[g * GF_MULTS + k + 1];
        operand_b[k] |= {8{in_discrepancy && group_hot[g]}} & window[g * GF_MULTS + k + 1];
        operand_a[k] |= {8{in_update && group_hot[g]}} & factor;
        operand_b[k] |= {8{in_update && group_hot[g]}} & correction[g * GF_MULTS + k + 1];
      end
    end
    operand_a[0] |= {8{in_factor}} & discrepancy;
    operand_b[0] |= {8{in_factor}} & previous_inverse;
    // Evaluator product p = row(row-1)/2 + column - 1 runs in group p / GF_MULTS
    for (int row = 1; row < 8; row++) begin
      for (int column = 1; column <= row; column++) begin
        operand_a[(row * (row - 1) / 2 + column - 1) % GF_MULTS] |=
          {8{in_evaluate && group_hot[(row * (row - 1) / 2 + column - 1) / GF_MULTS]}} & locator[column];
        operand_b[(row * (row - 1) / 2 + column - 1) % GF_MULTS] |=
          {8{in_evaluate && group_hot[(row * (row - 1) / 2 + column - 1) / GF_MULTS]}} & window[(16 - row + column) % 16];
      end
    end
  end

  for (genvar k = 0; k < GF_MULTS; k++) begin : g_multiplier
    fmx_gf_mul u_multiplier (
      .a       (operand_a[k]),
      .b       (operand_b[k]),
      .product (product[k])
    );
  end

  // Collect products for the discrepancy and the evaluator
  always_comb begin
    product_sum = '0;
    for (int k = 0; k < GF_MULTS; k++) begin
      product_sum ^= product[k];
    end
    evaluator_sum = '0;
    for (int row = 1; row < 8; row++) begin
      for (int column = 1; column <= row; column++) begin
        evaluator_sum[row] ^= {8{group_hot[(row * (row - 1) / 2 + column - 1) / GF_MULTS]}}
                              & product[(row * (row - 1) / 2 + column - 1) % GF_MULTS];
      end
    end
  end

  // Step the schedule
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_discrepancy   <= 1'b0;
      in_factor        <= 1'b0;
      in_update        <= 1'b0;
      in_evaluate      <= 1'b0;
      round            <= '0;
      group            <= '0;
      group_hot        <= '0;
      window           <= '0;
      locator          <= '0;
      correction       <= '0;
      correction_unit  <= 1'b0;
      accumulator      <= '0;
      factor           <= '0;
      previous_inverse <= '0;
      change           <= 1'b0;
      length           <= '0;
      evaluator        <= '0;
    end else if (start) begin
      // Round 0 has no discrepancy products, so it opens with its factor
      in_discrepancy   <= 1'b0;
      in_factor        <= 1'b1;
      in_update        <= 1'b0;
      in_evaluate      <= 1'b0;
      round            <= '0;
      group            <= '0;
      group_hot        <= GROUPS'(1);
      for (int j = 0; j < 16; j++) begin
        window[j] <= syndrome[(16 - j) % 16];
      end
      locator          <= '0;
      correction       <= '0;
      correction_unit  <= 1'b1;
      accumulator      <= '0;
      previous_inverse <= 8'h01;
      change           <= 1'b0;
      length           <= '0;
    end else begin
      if (in_discrepancy) begin
        accumulator <= accumulator ^ product_sum;
        if (last_discrepancy_group) begin
          in_discrepancy <= 1'b0;
          in_factor      <= 1'b1;
          group          <= '0;
          group_hot      <= GROUPS'(1);
        end else begin
          group     <= group + 3'd1;
          group_hot <= group_hot << 1;
        end
      end

      if (in_factor) begin
        factor          <= product[0];
        change          <= change_now;
        accumulator     <= '0;
        window          <= {window[14:0], window[15]};
        // Drop the x^9 term of x B(x). It matters only once the length passes 8, and such a
        // codeword fails anyway.
        correction      <= {correction[7:1], {7'b0, correction_unit}};
        correction_unit <= 1'b0;
        if (change_now) begin
          length           <= 5'(round) + 5'd1 - length;
          previous_inverse <= discrepancy_inverse;
        end
        in_factor <= 1'b0;
        in_update <= 1'b1;
      end

      if (in_update) begin
        for (int i = 1; i <= 8; i++) begin
          if (group_hot[(i - 1) / GF_MULTS]) begin
            locator[i] <= locator[i] ^ product[(i - 1) % GF_MULTS];
            if (change) begin
              correction[i] <= locator[i];
            end
          end
        end
        if (change) begin
          correction_unit <= 1'b1;
        end
        if (last_update_group) begin
          in_update <= 1'b0;
          group     <= '0;
          group_hot <= GROUPS'(1);
          if (round == 4'd15) begin
            in_evaluate <= 1'b1;
            // Start each evaluator coefficient at S_i, now at window[(16 - i) mod 16]
            for (int i = 0; i < 8; i++) begin
              evaluator[i] <= window[(16 - i) % 16];
            end
          end else begin
            in_discrepancy <= 1'b1;
            round          <= round + 4'd1;
          end
        end else begin
          group     <= group + 3'd1;
          group_hot <= group_hot << 1;
        end
      end

      if (in_evaluate) begin
        for (int row = 1; row < 8; row++) begin
          evaluator[row] <= evaluator[row] ^ evaluator_sum[row];
        end
        group     <= group + 3'd1;
        group_hot <= group_hot << 1;
        if (last_evaluator_group) begin
          in_evaluate <= 1'b0;
        end
      end
    end
  end

endmodule
