include = "signoff/fmx_fec.limits.toml"
design = "designs/fmx_fec.json"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[files]
synth = "build/fmx_fec/synth.v"
def = "build/fmx_fec/final.def"
gds = "build/fmx_fec/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fmx_fec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fmx_fec_shift.sdc"]

# Port budgets: 40% of the period on each side of the boundary, the core's
# registers and wires around the block as driver and load
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.1, 3.39]
output_ns = [0.0, 3.39]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.1, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the chains after global placement"

# The flow reads the PDK's own technology LEF, whose via rules the layout names
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]
