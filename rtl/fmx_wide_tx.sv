// Wide port transmitter

module fmx_wide_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        role,
  input  logic        oe_fiber,
  input  logic [23:0] line_word,
  output logic [23:0] fiber_data,
  output logic [23:0] fiber_data_oe,
  output logic        fiber_clk_oe
);

  logic oe_synced;
  logic drive;

  fmx_sync u_oe_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (oe_fiber),
    .q     (oe_synced)
  );

  // Register the line word and the enable at the pads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fiber_data <= '0;
      drive <= 1'b0;
    end else begin
      fiber_data <= role ? 24'h000000 : line_word;
      drive <= ~role & oe_synced;
    end
  end

  assign fiber_data_oe = {24{drive}};
  assign fiber_clk_oe = drive;

endmodule
