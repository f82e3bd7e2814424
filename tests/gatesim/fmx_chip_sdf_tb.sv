// Back-annotated chip bench

`timescale 1ns/1ps

module fmx_chip_sdf_tb;

  fmx_chip_tb bench ();

  // Annotate the netlist under the bench before the first clock edge, with the greatest
  // delays at the slow corner and the least at the fast one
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

  // Report the first release of the pad reset, which ends the power-up phase
  initial begin
    wait (bench.rst_n === 1'b1);
    $display("SDF reset released at %0t", $realtime);
  end

endmodule
