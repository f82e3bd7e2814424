include = "signoff/fmx_chip.limits.toml"
design = "designs/fmx_chip.json"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Pad cells' Liberty beside the kit's standard cells
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[files]
synth = "build/fmx_chip/synth.v"
def = "build/fmx_chip/place.def"

[[mode]]
name = "tx"
sdc = ["constraints/fmx_chip_tx.sdc"]

[[mode]]
name = "rx"
sdc = ["constraints/fmx_chip_rx.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fmx_chip_shift.sdc"]

# Scan capture: the scan clock in every domain with scan enable low, so that paths
# between domains get their hold check
[[mode]]
name = "capture"
sdc = ["constraints/fmx_chip_capture.sdc"]

# Capture runs at the shift clock of 25 MHz from core_clk
[[timing.clock]]
name = ["clk_scan"]
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = ["*"]
modes = ["capture"]
uncertainty_ns = [0.05, 1.2]

# The tester drives and samples every pin in capture as in shift, at the pads
[[timing.port]]
name = ["*"]
modes = ["capture"]
input_ns = [1.0, 8.0]
output_ns = [-1.0, 8.0]

# The codec partition as the flow hardens it
[[macro]]
name = "fmx_fec"
lef = "build/fmx_fec/views/fmx_fec.lef"
gds = "build/fmx_fec/final.gds"
lib = { slow = "build/fmx_fec/views/fmx_fec_slow.lib", typical = "build/fmx_fec/views/fmx_fec_typ.lib", fast = "build/fmx_fec/views/fmx_fec_fast.lib" }

# The flow reads the PDK's own LEFs, whose via rules the layout names, and a bond
# pad abstract made from the PDK's bond pad
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef",
       "build/kit/bondpad_70x70.lef"]

# Board loads of 8 and 10 pF lie past the output pads' Liberty limits, inside their tables
[[timing.macro_pin]]
name = ["u_pad_*/pad"]
reason = "the board's loads of 8 pF (fiber ports) and 10 pF (other pins) exceed the pad cells' capacitance limits, which lie below any board load, while their delay tables reach 30 pF"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "the flow swaps in scan flops and stitches 16 chains, whose tails reach fiber_data[15:0] through muxes on test_mode that the RTL leaves to the flow"
