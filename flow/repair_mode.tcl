# Repair of one more mode

source flow/common.tcl
read_db $::env(REPAIR_DB)
if {[file exists $::env(PNR_HOOK)]} {
    source $::env(PNR_HOOK)
}
set ::clock_tree_built 1
set sdc_file constraints/$::env(LEVEL)_$::env(MODE).sdc
source flow/read_constraints.tcl
source flow/rc.tcl
set_dont_use $::env(LAYOUT_DONT_USE)
estimate_parasitics -placement

# Repair hold with the same margin as the main mode, and any setup that this costs.
# Setup repair in another mode would take these buffers out again, since it sees no
# use for them, so they are kept as they are
puts [format "repair: %s before, setup %.3f ns, hold %.3f ns" $::env(MODE) [sta::worst_slack -max] [sta::worst_slack -min]]
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 8
set added 0
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    set_dont_touch [get_cells [$inst getName]]
    incr added
}
puts "repair: $::env(MODE), $added hold cells kept"
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_pin_swap -skip_buffer_removal
detailed_placement
check_placement -verbose
global_connect
puts [format "repair: %s after, setup %.3f ns, hold %.3f ns" $::env(MODE) [sta::worst_slack -max] [sta::worst_slack -min]]

write_db $::env(REPAIR_DB)
