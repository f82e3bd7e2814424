// Back-annotated chip bench

`timescale 1ns/1ps

// Name every SRAM input bit that changes within the window after its port's clock edge,
// so that each hold row can be judged against that bit's own limit
module fmx_chip_sdf_sram_watch #(
  parameter string NAME = "",
  parameter int    ADDR = 9
) (
  input            a_clk,
  input [ADDR-1:0] a_addr,
  input [31:0]     a_din,
  input [31:0]     a_bm,
  input            a_men,
  input            a_wen,
  input            a_ren,
  input            b_clk,
  input [ADDR-1:0] b_addr,
  input [31:0]     b_din,
  input [31:0]     b_bm,
  input            b_men,
  input            b_wen,
  input            b_ren
);

  int      window = 0;
  realtime a_edge = -1.0e9;
  realtime b_edge = -1.0e9;
  logic [ADDR-1:0] a_addr_q, b_addr_q;
  logic [31:0]     a_din_q, a_bm_q, b_din_q, b_bm_q;
  logic [2:0]      a_control_q, b_control_q;

  initial void'($value$plusargs("sram_hold_window=%d", window));

  always @(posedge a_clk) a_edge = $realtime;
  always @(posedge b_clk) b_edge = $realtime;

  function automatic void report(input string port, input realtime clock_edge, input logic [31:0] old_value,
                                 input logic [31:0] new_value, input int width);
    string names [3] = '{"REN", "WEN", "MEN"};
    if (window == 0 || ($realtime - clock_edge) * 1000.0 >= window) begin
      return;
    end
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if (old_value[bit_index] !== new_value[bit_index]) begin
        if (port.len() == 1) begin
          $display("SDF SRAM %s %s_%s at %0d", NAME, port, names[bit_index], longint'($realtime * 1000.0));
        end else begin
          $display("SDF SRAM %s %s[%0d] at %0d", NAME, port, bit_index, longint'($realtime * 1000.0));
        end
      end
    end
  endfunction

  // Port A
  always @(a_addr) begin
    report("A_ADDR", a_edge, 32'(a_addr_q), 32'(a_addr), ADDR);
    a_addr_q = a_addr;
  end
  always @(a_din) begin
    report("A_DIN", a_edge, a_din_q, a_din, 32);
    a_din_q = a_din;
  end
  always @(a_bm) begin
    report("A_BM", a_edge, a_bm_q, a_bm, 32);
    a_bm_q = a_bm;
  end
  always @(a_men or a_wen or a_ren) begin
    report("A", a_edge, 32'(a_control_q), 32'({a_men, a_wen, a_ren}), 3);
    a_control_q = {a_men, a_wen, a_ren};
  end

  // Port B
  always @(b_addr) begin
    report("B_ADDR", b_edge, 32'(b_addr_q), 32'(b_addr), ADDR);
    b_addr_q = b_addr;
  end
  always @(b_din) begin
    report("B_DIN", b_edge, b_din_q, b_din, 32);
    b_din_q = b_din;
  end
  always @(b_bm) begin
    report("B_BM", b_edge, b_bm_q, b_bm, 32);
    b_bm_q = b_bm;
  end
  always @(b_men or b_wen or b_ren) begin
    report("B", b_edge, 32'(b_control_q), 32'({b_men, b_wen, b_ren}), 3);
    b_control_q = {b_men, b_wen, b_ren};
  end

endmodule

// Name every change of a scan flop's D, SCD or SCE within its setup window before the
// clock's rising edge or its hold window after it, and every rising edge at which the
// flop's reset holds it. A row whose limit D shares with a scan pin can then be given to
// its pin, and a row at an edge in reset has no effect on the flop. Each watch slows the
// simulator, so the runner lists only the flops of such rows and of judged rows, and only
// when it runs a bench run a second time
module fmx_chip_sdf_flop_watch #(
  parameter string NAME  = "",
  parameter int    SETUP = 0,
  parameter int    HOLD  = 0
) (
  input clk,
  input d,
  input scd,
  input sce,
  input reset_b
);

  string   names [3] = '{"D", "SCD", "SCE"};
  realtime clock_edge = -1.0e9;
  realtime rise [3] = '{default: -1.0e9};
  realtime fall [3] = '{default: -1.0e9};

  function automatic void report(input int pin, input realtime at);
    $display("SDF FLOP %s %s at %0d", NAME, names[pin], longint'(at * 1000.0));
  endfunction

  // Changes before the edge, the last rise and the last fall of each pin
  always @(posedge clk) begin
    clock_edge = $realtime;
    if (reset_b === 1'b0) $display("SDF FLOP %s RESET at %0d", NAME, longint'(clock_edge * 1000.0));
    for (int pin = 0; pin < 3; pin++) begin
      if ((clock_edge - rise[pin]) * 1000.0 <= SETUP) report(pin, rise[pin]);
      if ((clock_edge - fall[pin]) * 1000.0 <= SETUP) report(pin, fall[pin]);
    end
  end

  // Changes after the edge
  function automatic void changed(input int pin, input logic rising);
    if (rising) rise[pin] = $realtime;
    else fall[pin] = $realtime;
    if (($realtime - clock_edge) * 1000.0 <= HOLD) report(pin, $realtime);
  endfunction

  always @(posedge d) changed(0, 1'b1);
  always @(negedge d) changed(0, 1'b0);
  always @(posedge scd) changed(1, 1'b1);
  always @(negedge scd) changed(1, 1'b0);
  always @(posedge sce) changed(2, 1'b1);
  always @(negedge sce) changed(2, 1'b0);

endmodule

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

  // Watch the SRAMs' inputs
`define FMX_SRAM_WATCH(instance, name, width, path) \
  fmx_chip_sdf_sram_watch #(.NAME(name), .ADDR(width)) instance ( \
    .a_clk (path .A_CLK), .a_addr (path .A_ADDR), .a_din (path .A_DIN), .a_bm (path .A_BM), \
    .a_men (path .A_MEN), .a_wen (path .A_WEN), .a_ren (path .A_REN), \
    .b_clk (path .B_CLK), .b_addr (path .B_ADDR), .b_din (path .B_DIN), .b_bm (path .B_BM), \
    .b_men (path .B_MEN), .b_wen (path .B_WEN), .b_ren (path .B_REN));

  `FMX_SRAM_WATCH(watch_aud, "u_core.u_aud_ram.u_sram", 8, bench.dut.\u_core.u_aud_ram.u_sram )
  `FMX_SRAM_WATCH(watch_egress0, "u_core.u_egress_ram0.u_sram", 9, bench.dut.\u_core.u_egress_ram0.u_sram )
  `FMX_SRAM_WATCH(watch_egress1, "u_core.u_egress_ram1.u_sram", 9, bench.dut.\u_core.u_egress_ram1.u_sram )
  `FMX_SRAM_WATCH(watch_ilv, "u_core.u_ilv_ram.u_sram", 9, bench.dut.\u_core.u_ilv_ram.u_sram )
  `FMX_SRAM_WATCH(watch_vid, "u_core.u_vid_ram.u_sram", 9, bench.dut.\u_core.u_vid_ram.u_sram )
  `FMX_SRAM_WATCH(watch_delay, "u_core.u_fec.u_delay_ram.u_sram", 8, bench.dut.\u_core.u_fec .\u_delay_ram.u_sram )

  // Watch the flops that the runner lists for this run, none in a first run
  fmx_chip_sdf_flop_watches flop_watches ();

  // Report the first release of the pad reset, which ends the power-up phase
  initial begin
    wait (bench.rst_n === 1'b1);
    $display("SDF reset released at %0t", $realtime);

    // Clear the audio sink's power-up word select. The I2S pads drive X for about 3 ns,
    // until the reset reaches their enables, and the X-to-1 edge of i2s_sck comes a few ps
    // before i2s_ws leaves X. The idle sink keeps that X as its last word select and never
    // sees a slot edge afterwards. The RTL's pins take the pull-ups' 1 at once.
    if (!bench.u_i2s_sink.enable && $isunknown(bench.u_i2s_sink.ws_last)) begin
      bench.u_i2s_sink.ws_last = bench.i2s_ws;
      $display("SDF audio sink's power-up word select X replaced by the pin's %b", bench.i2s_ws);
    end
  end

endmodule
