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

# A shared tie net already at the kit's fanout limit of 8 takes no diode. Its breaking
# pin moves to a tie cell of its own beside it instead, whose diffusion guards the gate
proc tie_at_limit {net} {
    set inputs 0
    set tie {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal] && [lsearch -exact {sg13g2_tiehi sg13g2_tielo} [$master getName]] >= 0} {
            set tie $master
        } elseif {[$iterm isInputSignal]} {
            incr inputs
        }
    }
    return [expr {$tie ne {} && $inputs >= 8 ? $tie : {}}]
}

if {[llength $diode_nets]} {
    global_route -start_incremental
    set count 0
    set split 0
    foreach {net pin} $diode_nets {
        set iterm [$block findITerm $pin]
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set touch [$net isDoNotTouch]
        set tie [tie_at_limit $net]
        $net setDoNotTouch 0
        if {$tie ne {}} {
            set cell [odb::dbInst_create $block $tie antenna_tie_$split]
            set own [odb::dbNet_create $block antenna_tie_net_$split]
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
            $iterm disconnect
            $iterm connect $own
            [$cell findITerm [expr {[$tie getName] eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]] connect $own
            $own setDoNotTouch $touch
            incr split
        } else {
            set diode [odb::dbInst_create $block [[ord::get_db] findMaster $::env(ANTENNA_DIODE)] antenna_held_$count]
            $diode setLocation $x $y
            $diode setPlacementStatus PLACED
            [$diode findITerm A] connect $net
            incr count
        }
        $net setDoNotTouch $touch
        odb::dbWire_destroy [$net getWire]
    }
    puts "route: $count diodes and $split tie cells of their own on held nets that bridges did not mend"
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
