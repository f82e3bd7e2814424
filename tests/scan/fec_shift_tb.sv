// Codec block scan shift

`timescale 1ns/1ps

module fec_shift_tb;

  `include "scan_chains.svh"

  localparam real PERIOD = 40.0;
  localparam real DRIVE = 8.0;
  localparam real SAMPLE = 1.0;
  localparam int SHIFTS = 2 * LONGEST + 2 * CHAINS + 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] sent [SHIFTS];
  logic [CHAINS-1:0] seen [SHIFTS];

  fmx_fec u_fec (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .enc_enable   (1'b0),
    .dec_enable   (1'b0),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .enc_in_word  (24'h0),
    .enc_in_valid (1'b0),
    .enc_in_first (1'b0),
    .enc_in_sf    (1'b0),
    .enc_in_ready (),
    .enc_out_word (),
    .enc_out_valid(),
    .enc_out_first(),
    .enc_out_sf   (),
    .enc_out_ready(1'b1),
    .dec_in_word  (24'h0),
    .dec_in_valid (1'b0),
    .dec_in_first (1'b0),
    .dec_in_sf    (1'b0),
    .dec_out_word (),
    .dec_out_valid(),
    .dec_out_first(),
    .dec_out_last (),
    .dec_out_sf   (),
    .dec_out_fail (),
    .dec_out_nerr (),
    .dec_flush    (1'b0)
  );

  always #(PERIOD / 2) clk = ~clk;

  `include "scan_pattern.svh"

  initial begin
    int failures;

    // Reset in test mode
    $display("fec_shift_tb: %0d chains, longest %0d cycles, %0d shifts", CHAINS, LONGEST, SHIFTS);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Shift: drive each bit after the rising edge, sample before the next
    for (int cycle = 0; cycle < SHIFTS; cycle++) begin
      @(posedge clk);
      #(DRIVE);
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[cycle][chain] = pattern_bit(chain, cycle);
        scan_in[chain] = sent[cycle][chain];
      end
      #(PERIOD - DRIVE - SAMPLE);
      seen[cycle] = scan_out;
      if (cycle % 200 == 199) begin
        $display("fec_shift_tb: %0d of %0d shifts", cycle + 1, SHIFTS);
      end
    end

    // Compare each chain after its own length
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      failures += compare_chain(chain);
    end
    if (failures == 0) begin
      $display("fec_shift_tb: PASS");
    end else begin
      $display("fec_shift_tb: FAIL %0d chains", failures);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #(PERIOD * (SHIFTS + 100));
    $display("fec_shift_tb: FAIL watchdog");
    $finish;
  end

endmodule
