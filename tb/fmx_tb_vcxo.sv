// VCXO model

module fmx_tb_vcxo (
  input  logic ctrl,
  output logic clk
);

  realtime nominal = 13.468ns;
  real     pull_ppm = 100.0;
  real     filter_ns = 2000.0;
  real     level = 0.5;
  bit      running = 1;

  initial begin
    clk = 1'b0;
  end

  // Pull the frequency with the filtered control voltage
  always begin
    realtime period;
    while (!running) begin
      @(running);
    end
    period = nominal / (1.0 + pull_ppm * 1.0e-6 * (2.0 * level - 1.0));
    #(period / 2.0);
    clk = 1'b1;
    #(period / 2.0);
    clk = 1'b0;
    level = level + (real'(ctrl) - level) * (period / 1ns) / filter_ns;
  end

endmodule
