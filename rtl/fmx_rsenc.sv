// RS(255,239) encoder

module fmx_rsenc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [23:0] enc_in_word,
  input  logic        enc_in_valid,
  input  logic        enc_in_first,
  input  logic        enc_in_sf,
  output logic        enc_in_ready,
  output logic [23:0] enc_out_word,
  output logic        enc_out_valid,
  output logic        enc_out_first,
  output logic        enc_out_sf,
  input  logic        enc_out_ready
);

  function automatic logic [7:0] field_product(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] result;
    result = '0;
    for (int k = 7; k >= 0; k--) begin
      result = {result[6:0], 1'b0} ^ (result[7] ? 8'h1D : 8'h00);
      if (b[k]) begin
        result ^= a;
      end
    end
    return result;
  endfunction

  // Expand g(x) from its roots alpha^0..alpha^15
  function automatic logic [16:0][7:0] generator();
    logic [16:0][7:0] g;
    logic [7:0]       root;
    g    = '0;
    g[0] = 8'h01;
    root = 8'h01;
    for (int i = 0; i < 16; i++) begin
      for (int k = 16; k > 0; k--) begin
        g[k] = g[k - 1] ^ field_product(g[k], root);
      end
      g[0] = field_product(g[0], root);
      root = field_product(root, 8'h02);
    end
    return g;
  endfunction

  // Fold three division steps into one. Each new parity symbol is p[i-3] plus constant
  // multiples of u_k = symbol_k + p[15-k], which cuts the update from about fifteen XOR
  // levels to about eight.
  function automatic logic [2:0][15:0][7:0] lookahead();
    logic [16:0][7:0]      g;
    logic [2:0][15:0][7:0] factor;
    logic [7:0]            folded;
    g = generator();
    folded = g[14] ^ field_product(g[15], g[15]);
    for (int i = 0; i < 16; i++) begin
      factor[2][i] = g[i];
      factor[1][i] = field_product(g[i], g[15]) ^ ((i >= 1) ? g[i - 1] : 8'h00);
      factor[0][i] = field_product(g[i], folded) ^ ((i >= 1) ? field_product(g[i - 1], g[15]) : 8'h00)
                     ^ ((i >= 2) ? g[i - 2] : 8'h00);
    end
    return factor;
  endfunction

  localparam logic [16:0][7:0]      GENERATOR = generator();
  localparam logic [2:0][15:0][7:0] LOOKAHEAD = lookahead();
  localparam logic [7:0]            FOLDED    = GENERATOR[14] ^ field_product(GENERATOR[15], GENERATOR[15]);

  localparam logic [1:0] HOLD_EMPTY  = 2'd0;
  localparam logic [1:0] HOLD_DATA   = 2'd1;
  localparam logic [1:0] HOLD_TAIL   = 2'd2;
  localparam logic [1:0] HOLD_PARITY = 2'd3;

  logic             live;
  logic [1:0]       buffer_count;
  logic [1:0][23:0] buffer_word;
  logic [1:0]       buffer_first;
  logic [1:0]       buffer_sf;
  logic             push;
  logic             take;
  logic [6:0]       slot;
  logic             advance;
  logic [6:0]       word_index;

  logic [1:0]  hold_kind;
  logic [23:0] hold_word;
  logic        hold_first;
  logic        hold_sf;

  logic [15:0][7:0]      parity;
  logic [15:0][7:0]      parity_next;
  logic [2:0][7:0]       symbol;
  logic [2:0][7:0]       folded_input;
  logic [2:0][15:0][7:0] tap;
  logic [7:0]            tail_folded;
  logic [7:0]            tail_first;
  logic [7:0]            tail_second;
  logic [7:0]            tail_parity;
  logic [23:0]           next_word;
  logic                  next_valid;
  logic                  output_free;
  logic                  skid_valid;
  logic [23:0]           skid_word;
  logic                  skid_first;
  logic                  skid_sf;

  // Refuse input until the first edge after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live <= 1'b0;
    end else begin
      live <= 1'b1;
    end
  end

  // Buffer two input words so that enc_in_ready comes from registers alone
  assign enc_in_ready = live && (buffer_count != 2'd2);
  assign push         = enc_in_valid && enc_in_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_count <= '0;
      buffer_word  <= '0;
      buffer_first <= '0;
      buffer_sf    <= '0;
    end else if (push && take) begin
      buffer_word[0]  <= enc_in_word;
      buffer_first[0] <= enc_in_first;
      buffer_sf[0]    <= enc_in_sf;
    end else if (push) begin
      buffer_word[buffer_count[0]]  <= enc_in_word;
      buffer_first[buffer_count[0]] <= enc_in_first;
      buffer_sf[buffer_count[0]]    <= enc_in_sf;
      buffer_count                  <= buffer_count + 2'd1;
    end else if (take) begin
      buffer_word[0]  <= buffer_word[1];
      buffer_first[0] <= buffer_first[1];
      buffer_sf[0]    <= buffer_sf[1];
      buffer_count    <= buffer_count - 2'd1;
    end
  end

  // Hold everything between the buffers while the skid register is full
  assign advance    = !skid_valid;
  assign take       = advance && (slot < 7'd80) && (buffer_count != 2'd0);
  assign word_index = buffer_first[0] ? 7'd0 : slot;

  // Count input slots, 80 data then 5 parity
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
    end else if (advance) begin
      if (take) begin
        slot <= word_index + 7'd1;
      end else if (slot >= 7'd80) begin
        slot <= (slot == 7'd84) ? 7'd0 : slot + 7'd1;
      end
    end
  end

  // Move the head word into the hold register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_kind  <= HOLD_EMPTY;
      hold_word  <= '0;
      hold_first <= 1'b0;
      hold_sf    <= 1'b0;
    end else if (advance) begin
      if (take) begin
        hold_kind  <= (word_index == 7'd79) ? HOLD_TAIL : HOLD_DATA;
        hold_word  <= buffer_word[0];
        hold_first <= buffer_first[0];
        hold_sf    <= buffer_sf[0];
      end else if (slot >= 7'd80) begin
        hold_kind  <= HOLD_PARITY;
        hold_first <= 1'b0;
        hold_sf    <= 1'b0;
      end else begin
        hold_kind  <= HOLD_EMPTY;
        hold_first <= 1'b0;
        hold_sf    <= 1'b0;
      end
    end
  end

  // Divide by g(x), three symbols in one step
  assign symbol = {hold_word[7:0], hold_word[15:8], hold_word[23:16]};

  // Word 79 brings only two symbols. Feeding the next parity symbol in as the third one
  // zeroes its feedback, so the same step serves and leaves the parity shifted by a symbol.
  fmx_gf_cmul #(.FACTOR(FOLDED)) u_tail_first (
    .a       (folded_input[0]),
    .product (tail_first)
  );

  fmx_gf_cmul #(.FACTOR(GENERATOR[15])) u_tail_second (
    .a       (folded_input[1]),
    .product (tail_second)
  );

  assign tail_folded     = tail_first ^ tail_second;
  assign tail_parity     = parity[13] ^ tail_folded;
  assign folded_input[0] = symbol[0] ^ parity[15];
  assign folded_input[1] = symbol[1] ^ parity[14];
  assign folded_input[2] = (hold_kind == HOLD_TAIL) ? tail_folded : symbol[2] ^ parity[13];

  for (genvar k = 0; k < 3; k++) begin : g_input
    for (genvar i = 0; i < 16; i++) begin : g_tap
      fmx_gf_cmul #(.FACTOR(LOOKAHEAD[k][i])) u_tap (
        .a       (folded_input[k]),
        .product (tap[k][i])
      );
    end
  end

  for (genvar i = 0; i < 16; i++) begin : g_parity
    if (i < 3) begin : g_low
      assign parity_next[i] = tap[0][i] ^ tap[1][i] ^ tap[2][i];
    end else begin : g_high
      assign parity_next[i] = parity[i - 3] ^ tap[0][i] ^ tap[1][i] ^ tap[2][i];
    end
  end

  // Update parity and form the output word
  always_comb begin
    case (hold_kind)
      HOLD_TAIL: begin
        next_word = {hold_word[23:8], tail_parity};
      end
      HOLD_PARITY: begin
        next_word = {parity[15], parity[14], parity[13]};
      end
      default: begin
        next_word = hold_word;
      end
    endcase
  end

  assign next_valid = (hold_kind != HOLD_EMPTY);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity <= '0;
    end else if (advance) begin
      if (take && buffer_first[0]) begin
        // Clear parity as a first word comes in, which also drops a codeword cut short
        parity <= '0;
      end else if (hold_kind == HOLD_DATA || hold_kind == HOLD_TAIL) begin
        parity <= parity_next;
      end else if (hold_kind == HOLD_PARITY) begin
        parity <= {parity[12:0], 24'h000000};
      end
    end
  end

  // Park a word in the skid register when the output word is not taken, so that
  // enc_out_ready reaches only the output registers and not the whole encoder
  assign output_free = enc_out_ready || !enc_out_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid    <= 1'b0;
      skid_word     <= '0;
      skid_first    <= 1'b0;
      skid_sf       <= 1'b0;
      enc_out_word  <= '0;
      enc_out_valid <= 1'b0;
      enc_out_first <= 1'b0;
      enc_out_sf    <= 1'b0;
    end else if (output_free && skid_valid) begin
      skid_valid    <= 1'b0;
      enc_out_word  <= skid_word;
      enc_out_valid <= 1'b1;
      enc_out_first <= skid_first;
      enc_out_sf    <= skid_sf;
    end else if (output_free) begin
      enc_out_word  <= next_word;
      enc_out_valid <= next_valid;
      enc_out_first <= hold_first;
      enc_out_sf    <= hold_sf;
    end else if (advance && next_valid) begin
      skid_valid <= 1'b1;
      skid_word  <= next_word;
      skid_first <= hold_first;
      skid_sf    <= hold_sf;
    end
  end

endmodule
