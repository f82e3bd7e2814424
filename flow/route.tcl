# Detailed routing stage

source flow/common.tcl
read_db $::env(BUILD)/grt.odb
if {[file exists $::env(PNR_HOOK)]} {
    source $::env(PNR_HOOK)
}
set ::clock_tree_built 1
set sdc_file $::env(FLOW_SDC)
source flow/read_constraints.tcl
source flow/rc.tcl
set_dont_use $::env(LAYOUT_DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Route on the guides that the global route left in the database
detailed_route -output_drc $::env(BUILD)/reports/route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# Repair setup and hold again on the extracted wires, which read setup slower than
# the global routes did. The extraction reaches the timer only through a SPEF file
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(BUILD)/route_first.spef
read_spef $::env(BUILD)/route_first.spef
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 8
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental

# Route what the repair changed
detailed_route -output_drc $::env(BUILD)/reports/route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# Count what is left
set antennas [check_antennas -report_file $::env(BUILD)/reports/route_antenna.rpt]
puts "route: $antennas nets break the antenna rules"

write_db $::env(BUILD)/route.odb
write_def $::env(BUILD)/route.def
