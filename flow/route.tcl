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

# Join each revision tap's via to the tie cell in use
source flow/revision_taps.tcl
close_revision_taps $::env(BUILD)/reports/revision_taps.txt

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

# Mend what the router's own antenna repair leaves on held nets, first with bridges,
# then with a diode beside the first gate that breaks the rules. A spare's nets take
# no diode, since a spare's pins must stay as its cluster was built
proc antenna_breaks {report} {
    check_antennas -report_file $report
    set handle [open $report]
    set text [read $handle]
    close $handle
    set breaks {}
    foreach {match net pin} [regexp -all -inline -line {^Net: (\S+)\n\s*Pin:\s+(\S+)} $text] {
        dict set breaks $net $pin
    }
    return $breaks
}

proc route_again {} {
    detailed_route -output_drc $::env(BUILD)/reports/route_drc.rpt \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
}

set held_report $::env(BUILD)/reports/route_antenna_held.rpt
set breaks [antenna_breaks $held_report]
if {[dict size $breaks]} {
    puts "route: [dict size $breaks] nets break the antenna rules after routing: [join [dict keys $breaks] {, }]"
    repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
    route_again
    set breaks [antenna_breaks $held_report]
}

# The revision bits keep their wires, which end on their jumpers
set block [ord::get_db_block]
set diode_nets {}
dict for {name pin} $breaks {
    set net [$block findNet $name]
    set revision [llength [lsearch -all -glob [lmap iterm [$net getITerms] {[$iterm getInst] getName}] *u_revision*]]
    if {![string match spare_* $name] && !$revision} {
        lappend diode_nets $net $pin
    }
}
if {[llength $diode_nets]} {
    global_route -start_incremental
    set count 0
    foreach {net pin} $diode_nets {
        set box [[$block findITerm $pin] getBBox]
        set diode [odb::dbInst_create $block [[ord::get_db] findMaster $::env(ANTENNA_DIODE)] antenna_held_$count]
        $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $diode setPlacementStatus PLACED
        set touch [$net isDoNotTouch]
        $net setDoNotTouch 0
        [$diode findITerm A] connect $net
        $net setDoNotTouch $touch
        odb::dbWire_destroy [$net getWire]
        incr count
    }
    puts "route: $count diodes on held nets that bridges did not mend"
    detailed_placement
    check_placement -verbose
    global_connect
    global_route -end_incremental
    route_again
}

# Count what is left
set antennas [check_antennas -report_file $::env(BUILD)/reports/route_antenna.rpt]
puts "route: $antennas nets break the antenna rules"

write_db $::env(BUILD)/route.odb
write_def $::env(BUILD)/route.def
