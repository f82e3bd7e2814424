// Interleaver far count tracker

module fmx_ilv_track (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       hold,
  input  logic [8:0] far_pointer,
  output logic [1:0] block,
  output logic [8:0] index
);

  localparam logic [8:0] GRAY_OFFSET = 9'd86;

  logic [8:0] synced;
  logic [8:0] binary;
  logic [8:0] decoded;

  fmx_sync #(
    .WIDTH (9)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (far_pointer),
    .q     (synced)
  );

  // Decode the offset Gray code
  always_comb begin
    for (int i = 0; i < 9; i++) begin
      binary[i] = ^(synced >> i);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decoded <= '0;
    end else begin
      decoded <= binary - GRAY_OFFSET;
    end
  end

  // Count blocks on every wrap of the far count
  // Codes outside 0..339 only appear while the synchronizer leaves reset, so they are skipped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block <= '0;
      index <= '0;
    end else if (hold) begin
      block <= '0;
      index <= '0;
    end else if (decoded <= 9'd339) begin
      if (decoded < index) begin
        block <= block + 2'd1;
      end
      index <= decoded;
    end
  end

endmodule
