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

# The area trial builds the scan enable's tree first (flow/scan_enable_tree.tcl)
set area_trial [expr {[info exists ::env(AREA_TRIAL)] && $::env(AREA_TRIAL) ne ""}]
if {$area_trial} {
    source flow/scan_enable_tree.tcl
}

# Repair slew, load and fanout, scan enable among them, then legalise
estimate_parasitics -placement
repair_design
source flow/share_ties.tcl
detailed_placement
optimize_mirroring
check_placement -verbose

# Give each forwarded clock the delay of its own pad for the repair, as the placed
# timing report does (flow/forwarded.tcl). With ideal clocks its outputs miss by a
# whole pad, which no cell at this stage can mend, and the repair spent hundreds of
# buffers and resized cells elsewhere in the attempt
estimate_parasitics -placement
set block [ord::get_db_block]
set forwarded {}
set forwarded_nets {}
foreach clock [all_clocks] {
    set port [get_property $clock sources]
    if {![get_property $clock is_generated] || [get_property $port direction] eq "input"} continue
    set pad [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $port]] -filter "ref_name =~ sg13g2_IOPad*"]
    set c2p [get_pins -of_objects $pad -filter "lib_pin_name == c2p"]
    set edge [get_timing_edges -from $c2p -to [get_pins -of_objects $pad -filter "lib_pin_name == pad"]]
    set_assigned_transition 0.15 $c2p
    set_clock_latency -source -early [expr {0.95 * [get_property $edge delay_min_rise]}] $clock
    set_clock_latency -source -late [expr {1.05 * [get_property $edge delay_max_rise]}] $clock

    # Collect the cells from each launch flop to its pad
    foreach path [find_timing_paths -path_group [get_name $clock] -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} continue
            set cell [get_full_name [get_cells -of_objects $pin]]
            if {$cell ne [get_full_name $pad]} {
                lappend forwarded $cell
            }
            lappend forwarded_nets [get_full_name [get_nets -of_objects $pin]]
        }
    }
}

# Hold those cells and nets as they are through both repairs, since the tree stage
# cuts the delay chains to them. The pad's delay makes their hold fail here by design,
# and hold cells on them would only stretch the chains
set held {}
foreach name [lsort -unique $forwarded] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "place: no cell $name of a forwarded output in the database"
    }
    if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
foreach name [lsort -unique $forwarded_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "place: no net $name of a forwarded output in the database"
    }
    if {![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
puts "place: [llength $held] cells and nets of the forwarded outputs held"

# The area trial holds the scan enable's tree through timing repair as well
if {$area_trial} {
    set tree_held 0
    foreach inst [$block getInsts] {
        if {![string match scan_enable_tree_* [$inst getName]] || [$inst isDoNotTouch]} continue
        $inst setDoNotTouch 1
        lappend held $inst
        set net [[$inst findITerm X] getNet]
        if {![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held $net
        }
        incr tree_held
    }
    puts "place: $tree_held buffers of the scan enable's tree held"
}

# Mend setup on the placed netlist
repair_timing -setup -skip_pin_swap

# Take back area from paths that keep more than 0.4 ns, a margin for the tree's skew
# and the routes
repair_timing -recover_power 100 -setup_margin 0.4 -skip_pin_swap
foreach object $held {
    $object setDoNotTouch 0
}
detailed_placement
check_placement -verbose
global_connect

write_db $::env(BUILD)/place.odb
write_verilog $::env(BUILD)/place.v
write_def $::env(BUILD)/place.def
