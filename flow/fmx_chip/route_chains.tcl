# Delay chains on the routed layout

source flow/common.tcl
read_db $::env(BUILD)/route.odb
if {[file exists $::env(PNR_HOOK)]} {
    source $::env(PNR_HOOK)
}

# Read the mode alone at the fast corner and time the extracted wires as sign-off
# does, with the fast corner's capacitance, since they run faster than the
# estimates that sized the chains
set ::clock_tree_built 1
read_sdc constraints/$::env(LEVEL)_$::env(MODE).sdc
set_propagated_clock [all_clocks]
source flow/rc.tcl
set_dont_use $::env(LAYOUT_DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source flow/extract.tcl
extract_nominal $::env(BUILD)/reports/route_chains_$::env(MODE).spef
read_corner_parasitics $::env(BUILD)/reports/route_chains_$::env(MODE).spef $corner

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set delay_cell sg13g2_dlygate4sd1_1
set cell_delay 0.09

# Aim only just past zero: these wires are extracted as sign-off extracts them, and
# each cell costs about 0.6 ns of the same output's setup at the slow corner
set margin 0.02

# Find each forwarded output short of the hold margin
set short {}
foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} continue
    set port [get_property $clock sources]
    if {[get_property $port direction] eq "input"} continue
    foreach path [find_timing_paths -path_group [get_name $clock] -path_delay min -group_path_count 1000 -endpoint_path_count 1] {
        if {[get_property $path slack] >= $margin} continue
        set name [get_full_name [get_property $path endpoint]]
        set pad [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_ports $name]]] -filter "ref_name =~ sg13g2_IOPad*"]
        dict set short $name [list [get_pins -of_objects $pad -filter "lib_pin_name == c2p"] [get_property $path slack]]
    }
}
puts "route_chains: $::env(MODE), [dict size $short] forwarded outputs under the hold margin"

# Hold every placed cell, so that only the new delay cells move
global_route -start_incremental
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}

# Lengthen each short chain at its pad
set added 0
set touched {}
dict for {port entry} $short {
    lassign $entry c2p slack
    set iterm [$block findITerm [get_full_name $c2p]]
    lappend touched [$iterm getNet]
    set box [$iterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
    set cells [expr {int(ceil(($margin - $slack) / $cell_delay))}]
    for {set k 0} {$k < $cells} {incr k} {
        set inst [insert_buffer -load_pins $c2p -buffer_cell $delay_cell -location [list $x $y] \
            -buffer_name forward_delay -net_name forward_delay]
        set_dont_touch $inst
        incr added
    }
    lappend touched [$iterm getNet]
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
puts "route_chains: $added delay cells in $::env(MODE)"

# Route the nets whose pins changed
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_connect
global_route -end_incremental
detailed_route -output_drc $::env(BUILD)/reports/route_chains_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
set antennas [check_antennas -report_file $::env(BUILD)/reports/route_chains_antenna.rpt]
puts "route_chains: $antennas nets break the antenna rules"

write_db $::env(BUILD)/route.odb
write_def $::env(BUILD)/route.def
