// Interleaver address sequence

module fmx_ilv_addr (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear,
  input  logic       advance,
  input  logic [8:0] first_step,
  input  logic       times_four,
  output logic [1:0] block,
  output logic [8:0] index,
  output logic [8:0] address,
  output logic [8:0] pointer
);

  localparam logic [8:0] MODULUS = 9'd339;
  localparam logic [8:0] GRAY_OFFSET = 9'd86;

  logic [8:0] step;
  logic [8:0] step_partial;
  logic [8:0] step_next;
  logic [9:0] sum;
  logic [8:0] count;

  // Multiply or divide by 2 modulo 339
  function automatic logic [8:0] scale(input logic [8:0] value, input logic up);
    logic [9:0] twice;
    logic [9:0] even;
    twice = {value, 1'b0};
    even = {1'b0, value} + (value[0] ? {1'b0, MODULUS} : 10'd0);
    if (up) begin
      scale = (twice >= {1'b0, MODULUS}) ? 9'(twice - {1'b0, MODULUS}) : twice[8:0];
    end else begin
      scale = 9'(even >> 1);
    end
  endfunction

  // Prepare the next block's step in two stages
  // The step changes once every 340 accesses, so the two-cycle lag never shows.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_partial <= '0;
      step_next <= '0;
    end else begin
      step_partial <= scale(step, times_four);
      step_next <= scale(step_partial, times_four);
    end
  end

  // Add the step modulo 339
  assign sum = {1'b0, address} + {1'b0, step};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block <= '0;
      index <= '0;
      address <= '0;
      step <= 9'd1;
    end else if (clear) begin
      block <= '0;
      index <= '0;
      address <= '0;
      step <= first_step;
    end else if (advance) begin
      if (index == MODULUS) begin
        block <= block + 2'd1;
        index <= '0;
        address <= '0;
        step <= step_next;
      end else if (index == MODULUS - 9'd1) begin
        index <= MODULUS;
        address <= MODULUS;
      end else begin
        index <= index + 9'd1;
        address <= (sum >= {1'b0, MODULUS}) ? 9'(sum - {1'b0, MODULUS}) : sum[8:0];
      end
    end
  end

  // Publish the count in the offset Gray code
  assign count = index + GRAY_OFFSET;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= GRAY_OFFSET ^ (GRAY_OFFSET >> 1);
    end else begin
      pointer <= count ^ (count >> 1);
    end
  end

endmodule
