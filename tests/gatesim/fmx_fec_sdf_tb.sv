// Back-annotated codec bench

`timescale 1ns/1ps

module fmx_fec_sdf_tb;

  fmx_fec_tb bench ();

  // Annotate the netlist under the bench before the first clock edge. The SDF carries
  // the least and the greatest delay of cells whose arcs differ by condition, so the
  // runner asks for the greatest at the slow corner and the least at the fast one.
  string sdf_file;
  string sdf_mtm = "TYPICAL";

  initial begin
    $timeformat(-12, 0, " ps", 0);
    if (!$value$plusargs("sdf=%s", sdf_file)) begin
      $display("SDF FAIL: no +sdf=FILE given");
      $finish;
    end
    void'($value$plusargs("sdf_mtm=%s", sdf_mtm));
    $display("SDF annotate %s onto %m.bench.dut, %s delays", sdf_file, sdf_mtm);
    $sdf_annotate(sdf_file, bench.dut, , , sdf_mtm);
  end

  // Hold the partition in reset from power-up until the bench asserts its own reset.
  // The bench checks the outputs 1.06 ns after it asserts rst_n, sooner than the reset
  // tree clears the flops from their unknown power-up state.
  initial begin
    force bench.dut.rst_n = 1'b0;
    wait (bench.rst_n === 1'b0);
    release bench.dut.rst_n;
    wait (bench.dut.rst_n === 1'b1);
    $display("SDF reset released at %0t", $realtime);
  end

  // Measure when the outputs move after each rising clock edge at the port
  wire [80:0] outputs = {bench.dut.scan_out, bench.dut.enc_in_ready, bench.dut.enc_out_word,
                         bench.dut.enc_out_valid, bench.dut.enc_out_first, bench.dut.enc_out_sf,
                         bench.dut.dec_out_word, bench.dut.dec_out_valid, bench.dut.dec_out_first,
                         bench.dut.dec_out_last, bench.dut.dec_out_sf, bench.dut.dec_out_fail,
                         bench.dut.dec_out_nerr, bench.dut.dec_out_tail};
  realtime edge_time = -1.0;
  realtime delay_min = 1.0e9;
  realtime delay_max = -1.0;
  int changes = 0;

  always @(posedge bench.dut.clk) begin
    edge_time = $realtime;
  end

  always @(outputs) begin
    if (bench.dut.rst_n === 1'b1 && edge_time >= 0.0) begin
      changes++;
      if ($realtime - edge_time < delay_min) begin
        delay_min = $realtime - edge_time;
      end
      if ($realtime - edge_time > delay_max) begin
        delay_max = $realtime - edge_time;
      end
    end
  end

  final begin
    $display("SDF outputs moved %0d times, %0.3f to %0.3f ns after the clock edge", changes, delay_min, delay_max);
  end

endmodule
