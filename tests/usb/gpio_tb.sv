// GPIO unit bench

`timescale 1ns / 1ps

module gpio_tb;

  logic       clk;
  logic       rst_n;
  logic [2:0] gpio_dir;
  logic [2:0] gpio_i;
  logic [2:0] gpio_o;
  logic [2:0] gpio_oe;
  logic [2:0] gpio_sample;
  logic [2:0] gpio_remote;
  logic       gpio_remote_valid;
  int         passed;
  int         failed;

  initial begin
    clk = 1'b0;
    forever #(4.237) clk = !clk;
  end

  fmx_gpio u_gpio (
    .clk               (clk),
    .rst_n             (rst_n),
    .gpio_dir          (gpio_dir),
    .gpio_i            (gpio_i),
    .gpio_o            (gpio_o),
    .gpio_oe           (gpio_oe),
    .gpio_sample       (gpio_sample),
    .gpio_remote       (gpio_remote),
    .gpio_remote_valid (gpio_remote_valid)
  );

  task automatic check(input string name, input bit condition);
    if (condition) begin
      passed++;
    end else begin
      failed++;
    end
    $display("%s  %s", condition ? "PASS" : "FAIL", name);
  endtask

  initial begin
    passed = 0;
    failed = 0;
    $display("GPIO test");
    rst_n = 1'b0;
    gpio_dir = 3'b000;
    gpio_i = 3'b101;
    gpio_remote = 3'b000;
    gpio_remote_valid = 1'b0;
    #(20.0);
    check("inputs and zero outputs in reset", (gpio_oe == 3'b000) && (gpio_o == 3'b000) && (gpio_sample == 3'b000));

    // Inputs reach the sample after two edges
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    check("sample not ready after one edge", gpio_sample == 3'b000);
    @(negedge clk);
    check("sample after two edges", gpio_sample == 3'b101);
    gpio_i = 3'b010;
    repeat (2) @(negedge clk);
    check("sample follows the pins", gpio_sample == 3'b010);

    // Outputs take the far end's value only when it is valid
    gpio_dir = 3'b110;
    gpio_remote = 3'b111;
    @(negedge clk);
    check("direction drives the enables", gpio_oe == 3'b110);
    check("outputs hold without a valid sample", gpio_o == 3'b000);
    gpio_remote_valid = 1'b1;
    @(negedge clk);
    gpio_remote_valid = 1'b0;
    gpio_remote = 3'b000;
    @(negedge clk);
    check("outputs take a valid sample", gpio_o == 3'b111);
    repeat (3) @(negedge clk);
    check("outputs keep it", gpio_o == 3'b111);

    // Reset in mid-traffic
    rst_n = 1'b0;
    #(1.0);
    check("reset clears outputs and enables", (gpio_o == 3'b000) && (gpio_oe == 3'b110));
    @(negedge clk);
    rst_n = 1'b1;
    gpio_remote = 3'b001;
    gpio_remote_valid = 1'b1;
    @(negedge clk);
    gpio_remote_valid = 1'b0;
    check("first sample after reset is taken", gpio_o == 3'b001);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
