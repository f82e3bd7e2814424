# Global routing stage

source flow/common.tcl
read_db $::env(BUILD)/cts.odb
if {[file exists $::env(PNR_HOOK)]} {
    source $::env(PNR_HOOK)
}
set ::clock_tree_built 1
set sdc_file $::env(FLOW_SDC)
source flow/read_constraints.tcl
source flow/rc.tcl
set_dont_use $::env(LAYOUT_DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Add the level's own cells before routing
set level_script flow/$::env(LEVEL)/route.tcl
if {[file exists $level_script]} {
    source $level_script
    detailed_placement
    global_connect
}

# End each revision bit's net on its tap between the two tie cells
source flow/revision_taps.tcl
open_revision_taps

# Hold back part of each layer's capacity. Pin access crowds Metal2 and Metal3 most,
# and detailed routing takes far longer where the global route filled them
foreach {layer share} $::env(ROUTING_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $share
}
global_route -guide_file $::env(BUILD)/grt.guide -congestion_report_file $::env(BUILD)/reports/grt_congestion.rpt -verbose

# Repair setup and hold on the global routes, and route what the repair changed
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 8
detailed_placement
global_route -end_incremental

# Repair antennas on the global routes
repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
check_placement -verbose
global_connect

# Detailed routing does not close a setup miss that the global route still shows,
# so stop here rather than route a layout that must be placed again
set worst [sta::worst_slack -max]
if {$worst < -$::env(ROUTE_SETUP_LIMIT)} {
    error [format "grt: setup misses by %.3f ns on the global routes" [expr {-$worst}]]
}

write_db $::env(BUILD)/grt.odb
write_def $::env(BUILD)/grt.def
