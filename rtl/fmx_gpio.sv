// General-purpose pins

module fmx_gpio (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [2:0] gpio_dir,
  input  logic [2:0] gpio_i,
  output logic [2:0] gpio_o,
  output logic [2:0] gpio_oe,
  output logic [2:0] gpio_sample,
  input  logic [2:0] gpio_remote,
  input  logic       gpio_remote_valid
);

  logic [2:0] pins;

  // Synchronize the pins
  fmx_sync #(
    .WIDTH (3)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (gpio_i),
    .q     (pins)
  );

  // Drive outputs with the far end's sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gpio_o <= '0;
    end else if (gpio_remote_valid) begin
      gpio_o <= gpio_remote;
    end
  end

  assign gpio_oe = gpio_dir;
  assign gpio_sample = pins;

endmodule
