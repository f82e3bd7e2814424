# Clock tree stage

source flow/common.tcl
read_db $::env(BUILD)/place.odb
if {[file exists $::env(PNR_HOOK)]} {
    source $::env(PNR_HOOK)
}
set sdc_file $::env(FLOW_SDC)
source flow/read_constraints.tcl
source flow/rc.tcl
set_dont_use $::env(LAYOUT_DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Free the spare flops while the trunks and the tree move their clock pins onto
# leaves, since a held cell keeps its connections. They are held again before repair
set spare_flops {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 0
        lappend spare_flops $inst
    }
}

# Put in the level's own trunks, which name the nets that get a tree
estimate_parasitics -placement
set clock_nets {}
set level_script flow/$::env(LEVEL)/cts.tcl
if {[file exists $level_script]} {
    source $level_script
}

# Build the trees. The kit's Liberty allows a fanout of 8 on clock nets too, so no
# buffer of the tree drives more sinks than that. The skew bound keeps the tree from
# spending skew on data paths, which the port budgets and the SRAM pins cannot afford
set tree_nets [expr {[llength $clock_nets] ? [list -clk_nets $clock_nets] : {}}]
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -buf_list $::env(CTS_BUFFERS) \
    -max_skew $::env(CTS_MAX_SKEW) {*}$tree_nets
detailed_placement
foreach inst $spare_flops {
    $inst setDoNotTouch 1
}

# Read the constraints again with the tree built, so that the port budgets count
# from the registers' mean arrival
set ::clock_tree_built 1
source flow/read_constraints.tcl
estimate_parasitics -placement
report_clock_skew -digits 3 > $::env(BUILD)/reports/cts_skew.txt

# Repair setup, then hold at every corner with a margin for the SRAM inputs, whose
# hold time is about 1 ns at the slow corner
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 8
detailed_placement
check_placement -verbose
global_connect

write_db $::env(BUILD)/cts.odb
write_def $::env(BUILD)/cts.def
