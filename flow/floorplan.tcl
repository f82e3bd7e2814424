# Floorplan stage

source flow/common.tcl

read_verilog $::env(BUILD)/synth.v
link_design $::env(LEVEL)
if {[file exists $::env(PNR_HOOK)]} {
    source $::env(PNR_HOOK)
}
set sdc_file $::env(FLOW_SDC)
source flow/read_constraints.tcl
set_dont_use $::env(DONT_USE)

# Die, core, tracks, macros and pins of the level
source $::env(BUILD)/floorplan_figures.tcl
source flow/$::env(LEVEL)/floorplan.tcl

# Swap the flops before the grid is built
source flow/scan_swap.tcl
source flow/$::env(LEVEL)/pdn.tcl

source flow/check_floorplan.tcl

write_db $::env(BUILD)/floorplan.odb
write_verilog $::env(BUILD)/floorplan.v
write_def $::env(BUILD)/floorplan.def
