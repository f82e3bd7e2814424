# Placement stage

source flow/common.tcl
read_db $::env(BUILD)/globalplace.odb
if {[file exists $::env(PNR_HOOK)]} {
    source $::env(PNR_HOOK)
}
set sdc_file $::env(FLOW_SDC)
source flow/read_constraints.tcl
source flow/rc.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Give each port of a block its own buffer, so that the level above drives and
# loads one known cell. Ports that the constraints hold constant keep none
if {$::env(BUFFER_PORTS)} {
    buffer_ports -inputs -outputs
}

# Repair slew, load and fanout, scan enable among them, then legalise
estimate_parasitics -placement
repair_design
source flow/share_ties.tcl
detailed_placement
optimize_mirroring
check_placement -verbose

# Mend setup on the placed netlist, then legalise the new cells
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose
global_connect

write_db $::env(BUILD)/place.odb
write_verilog $::env(BUILD)/place.v
write_def $::env(BUILD)/place.def
