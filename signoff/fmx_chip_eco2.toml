# Issoudun-FMX chip, release 2.1: the lock_lost flag and revision 0x04 as a metal-only change on release 2.0

include = ["signoff/fmx_chip.limits.toml", "signoff/fmx_chip.common.toml"]
design = "designs/fmx_chip_eco2.json"

# The patched RTL's netlist, synthesized with the 2.0 settings, and the changed layout
[files]
synth = "build/fmx_chip_eco2/synth.v"
def = "build/fmx_chip_eco2/final.def"
gds = "build/fmx_chip_eco2/final.gds"

# Everything below Metal1, every cell and its place, the clock tree, the ports and
# the outline stay as released, and so do the layers from Via3 up, so that only
# Metal1 to Metal3, Via1 and Via2 may differ
[frozen]
start = "build/fmx_chip/final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "Release 2.1 is a metal-only change: wafers held before Metal1 take it, and the masks from Via3 up are reused."

# The change uses spare cells alone: no cell is added, removed, moved or resized
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The nets whose pins the change moves, as the assignment step lists them
# (build/fmx_chip_eco2/assign/nets.csv; make eco2-nets compares the count)
[[goal]]
figure = "nets_rerouted"
max = 38

# Session restarts with a stopped far clock, on the patched testbench
[[extra_bench]]
top = "fmx_chip_tb"
files = ["build/fmx_chip_eco2/src/tb/fmx_tb_fiber_far_end.sv", "build/fmx_chip_eco2/src/tb/fmx_tb_i2s_sink.sv",
         "build/fmx_chip_eco2/src/tb/fmx_tb_i2s_source.sv", "build/fmx_chip_eco2/src/tb/fmx_tb_ret_far_end.sv",
         "build/fmx_chip_eco2/src/tb/fmx_tb_spi_master.sv", "build/fmx_chip_eco2/src/tb/fmx_tb_usb_model.sv",
         "build/fmx_chip_eco2/src/tb/fmx_tb_vcxo.sv", "build/fmx_chip_eco2/src/tb/fmx_tb_video_sink.sv",
         "build/fmx_chip_eco2/src/tb/fmx_tb_video_source.sv", "build/fmx_chip_eco2/src/tb/fmx_chip_tb.sv"]
timescale = "1ns/1ps"
# Order 1 of restart_rx_fiber misses its bound on release 2.0 and fails in make restart-bounds, as mutants need passing runs
plusargs = ["+test=restart_tx_line_ref", "+test=restart_tx_ret", "+test=restart_tx_pix",
            "+test=restart_rx_fiber +orders=023", "+test=restart_rx_line_ref", "+test=restart_rx_pix"]
