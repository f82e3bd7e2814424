# Functional ECO on a released layout

source flow/common.tcl
read_db $::env(ECO_START)
if {[file exists $::env(PNR_HOOK)]} {
    source $::env(PNR_HOOK)
}
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(ECO_PREFIX)
set work $::env(ECO_BUILD)
set max_fanout 8
source $::env(ECO_PATCH)

set ::clock_tree_built 1
set sdc_file $::env(FLOW_SDC)
source flow/read_constraints.tcl
source flow/rc.tcl
set_dont_use $::env(LAYOUT_DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer share} $::env(ROUTING_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $share
}

# Record the released cells, their places and each net's pins
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set start_nets [dict create]
foreach net [$block getNets] {
    dict set start_nets [$net getName] [net_pins $net]
}

# Take out the fill cells, which the final stage puts back around the new cells
remove_fillers
global_route -start_incremental

# Write a netlist name as the database keeps it, with its brackets escaped
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# Resolve a reference of the patch to a net of the layout
set scan_masters {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set ties 0
proc reference_net {reference} {
    global block prefix
    lassign $reference kind name
    switch $kind {
        driver {
            # Take the first of the equal drivers that the layout still has: it may have
            # removed a buffer of the netlist
            set inst "NULL"
            foreach {candidate pin} $name {
                set inst [$block findInst [db_name $candidate]]
                if {$inst ne "NULL"} break
            }
            if {$inst eq "NULL"} {
                error "eco_apply: the layout has none of the cells $name"
            }
            set iterm [$inst findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net_name [regsub {\$_.*$} [$inst getName] ""]
                if {[$block findNet $net_name] ne "NULL"} {
                    set net_name $prefix$net_name
                }
                set net [odb::dbNet_create $block $net_name]
                $iterm connect $net
            }
            return $net
        }
        port {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} {
                error "eco_apply: the layout has no port $name"
            }
            return [$bterm getNet]
        }
        new {
            set net [$block findNet [db_name $prefix$name]]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block [db_name $prefix$name]]
            }
            return $net
        }
    }
    error "eco_apply: unknown reference $reference"
}

# Tie a constant input with a cell of its own, as the layout does
proc tie_pin {iterm value} {
    global block db prefix ties
    set high [expr {[string index $value end] eq "1"}]
    set master [$db findMaster [expr {$high ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
    set cell [odb::dbInst_create $block $master ${prefix}tie_$ties]
    set net [odb::dbNet_create $block ${prefix}tie_$ties]
    [$cell findITerm [expr {$high ? "L_HI" : "L_LO"}]] connect $net
    $iterm connect $net
    incr ties
    return $cell
}

# Create the new registers as scan flops of the same name, then the copied gates
set added {}
set new_flops {}
foreach entry $eco_registers {
    lassign $entry name master pins
    if {![dict exists $scan_masters $master]} {
        error "eco_apply: no scan flop for $master of $name"
    }
    set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_masters $master]] [db_name $name]]
    lappend added $inst
    lappend new_flops $inst
}
foreach entry $eco_gates {
    lassign $entry name master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] [db_name $prefix$name]]
    if {$inst eq "NULL"} {
        error "eco_apply: cannot create $prefix$name"
    }
    lappend added $inst
}
foreach entry [concat $eco_registers [lmap gate $eco_gates {lset gate 0 $prefix[lindex $gate 0]}]] {
    lassign $entry name master pins
    set inst [$block findInst [db_name $name]]
    foreach {pin reference} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco_apply: [$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
        }
        if {[lindex $reference 0] eq "const"} {
            lappend added [tie_pin $iterm [lindex $reference 1]]
        } else {
            $iterm connect [reference_net $reference]
        }
    }
}
puts "eco_apply: [llength $new_flops] registers and [llength $eco_gates] gates created, $ties ties"

# Move the changed registers' inputs to the new logic, and note what they leave
set released {}
foreach entry $eco_rewired {
    lassign $entry name pin reference
    set iterm [[$block findInst [db_name $name]] findITerm $pin]
    lappend released [[$iterm getNet] getName]
    $iterm disconnect
    if {[lindex $reference 0] eq "const"} {
        lappend added [tie_pin $iterm [lindex $reference 1]]
    } else {
        $iterm connect [reference_net $reference]
    }
}

# Remove the logic that the change leaves without loads: gates, buffers, delay cells,
# ties and the antenna diodes on their nets, never a register, macro or pad
proc loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::env(ANTENNA_DIODE)} {
            incr count
        }
    }
    return $count
}
set removed {}
set dead_nets {}
while {[llength $released]} {
    set net [$block findNet [lindex $released 0]]
    set released [lrange $released 1 end]
    if {$net eq "NULL" || [loads $net]} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    set diodes {}
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $::env(ANTENNA_DIODE)} {
            lappend diodes [$iterm getInst]
        }
    }
    if {$driver ne ""} {
        set master [$driver getMaster]
        if {[$master isSequential] || [$master isPad] || [$master isBlock] || ![string match CORE* [$master getType]]} continue
        set outputs_used 0
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net && [loads [$iterm getNet]]} {
                set outputs_used 1
            }
        }
        if {$outputs_used} continue
        foreach iterm [$driver getITerms] {
            set input [$iterm getNet]
            if {[$iterm isInputSignal] && $input ne "NULL" && [$input getName] ni $released} {
                lappend released [$input getName]
            }
        }
        lappend removed [list [$driver getName] [$master getName]]
        odb::dbInst_destroy $driver
    }
    foreach diode $diodes {
        lappend removed [list [$diode getName] [[$diode getMaster] getName]]
        odb::dbInst_destroy $diode
    }
    lappend dead_nets [$net getName]
    odb::dbNet_destroy $net
}
puts "eco_apply: [llength $removed] cells left without loads removed, [llength $dead_nets] nets"

# Place each new cell at the mean of the cells it connects to, the released cells
# holding their places and the new ones following, for a few rounds. Clock, reset and
# scan pins are left out, since their nets are joined to nearby branches afterwards
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set anchors {}
set spots [dict create]
foreach inst $added {
    set neighbours {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[[$iterm getMTerm] getName] in {CLK RESET_B SCD SCE}} continue
        set others [$net getITerms]
        if {[llength $others] > 24} continue
        foreach other $others {
            if {[$other getInst] ne $inst} {
                lappend neighbours [$other getInst]
            }
        }
    }
    dict set spots $inst $neighbours
    foreach other $neighbours {
        if {[dict exists $start_cells [$other getName]]} {
            lappend anchors [centre $other]
        }
    }
}
set mean_x [expr {[tcl::mathop::+ {*}[lmap anchor $anchors {lindex $anchor 0}]] / [llength $anchors]}]
set mean_y [expr {[tcl::mathop::+ {*}[lmap anchor $anchors {lindex $anchor 1}]] / [llength $anchors]}]
set places [dict create]
foreach inst $added {
    dict set places $inst [list $mean_x $mean_y]
}
for {set round 0} {$round < 30} {incr round} {
    foreach inst $added {
        set points {}
        foreach other [dict get $spots $inst] {
            if {[dict exists $places $other]} {
                lappend points [dict get $places $other]
            } else {
                lappend points [centre $other]
            }
        }
        if {![llength $points]} continue
        dict set places $inst [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
            [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
    }
}
foreach inst $added {
    lassign [dict get $places $inst] x y
    $inst setLocation [expr {int($x) - [[$inst getMaster] getWidth] / 2}] [expr {int($y) - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# Place the new cells globally and legalise them, every released cell locked in place.
# The spread above is only the starting point
proc legalise {{global 0}} {
    global block start_cells
    set held {}
    foreach inst [$block getInsts] {
        if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    if {$global} {
        global_placement -incremental -density $::env(PLACE_DENSITY)
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}
legalise 1

# The nets that carry the same signal as a net, through buffers only, with the
# distance from their driver to a point
proc buffered_copies {net x y} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set current [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set driver [$current getFirstOutput]
        if {$driver eq "NULL"} {
            set distance 0
        } else {
            lassign [centre [$driver getInst]] driver_x driver_y
            set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        }
        lappend found [list $current $distance]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return [lsort -real -index 1 $found]
}
proc fanout {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# Join each new clock pin to the nearest leaf of its own tree that has room under
# the fanout limit, a leaf being a net that clocks registers. Where no leaf within
# reach has room, add a leaf buffer beside the flop, on the parent of the nearest leaf
proc clock_leaves {root x y} {
    set leaves {}
    foreach candidate [buffered_copies $root $x $y] {
        lassign $candidate net distance
        foreach other [$net getITerms] {
            if {[$other isInputSignal] && [[[$other getInst] getMaster] isSequential]} {
                lappend leaves $candidate
                break
            }
        }
    }
    return $leaves
}
set reach [expr {100 * $dbu}]
set clock_moves {}
set leaf_buffers {}
foreach inst $new_flops {
    set iterm [$inst findITerm CLK]
    set root [$iterm getNet]
    lassign [centre $inst] x y
    set leaves [clock_leaves $root $x $y]
    set chosen ""
    foreach candidate $leaves {
        lassign $candidate net distance
        if {$distance > $reach} break
        if {[fanout $net] < $max_fanout} {
            set chosen $net
            break
        }
    }
    if {$chosen eq ""} {
        foreach candidate $leaves {
            lassign $candidate leaf distance
            set leaf_buffer [[$leaf getFirstOutput] getInst]
            set parent [[$leaf_buffer findITerm A] getNet]
            if {[fanout $parent] >= $max_fanout} continue
            set number [llength $leaf_buffers]
            set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] ${prefix}clkbuf_leaf_$number]
            set chosen [odb::dbNet_create $block ${prefix}clknet_leaf_$number]
            $chosen setSigType CLOCK
            [$buffer findITerm A] connect $parent
            [$buffer findITerm X] connect $chosen
            $buffer setLocation [expr {int($x)}] [expr {int($y)}]
            $buffer setPlacementStatus PLACED
            lappend added $buffer
            lappend leaf_buffers [list [$buffer getName] [$parent getName] [$leaf getName]]
            puts "eco_apply: leaf buffer [$buffer getName] added on [$parent getName], beside the full leaf [$leaf getName]"
            break
        }
    }
    if {$chosen eq ""} {
        error "eco_apply: no leaf of [$root getName] or parent of one has room for [$inst getName]"
    }
    $iterm disconnect
    $iterm connect $chosen
    lappend clock_moves [list [$inst getName] [$chosen getName]]
}
puts "eco_apply: [llength $clock_moves] new registers joined their trees' leaves, [llength $leaf_buffers] leaf buffers added"
legalise

# Move each new load off a net past the fanout limit, to the nearest buffered copy
# with room
set load_moves 0
foreach inst $added {
    lassign [centre $inst] x y
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} continue
        if {[fanout $net] <= $max_fanout} continue
        foreach candidate [buffered_copies $net $x $y] {
            lassign $candidate copy distance
            if {$copy ne $net && [fanout $copy] < $max_fanout} {
                $iterm disconnect
                $iterm connect $copy
                incr load_moves
                break
            }
        }
    }
}
puts "eco_apply: $load_moves new loads moved to buffered copies of their nets"

# Stitch the new registers of each tree into a chain, between two released flops of
# the same tree, next to where they stand. A synchronizer's first stage then always
# has a flop of its own clock behind it
proc tree_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [$net getName]
        }
        set cell [$driver getInst]
        if {![regexp {^sg13g2_buf_\d+$} [[$cell getMaster] getName]]} {
            return "[$cell getName]/[[$driver getMTerm] getName]"
        }
        set net [[$cell findITerm A] getNet]
    }
    return ""
}
set groups [dict create]
foreach inst $new_flops {
    dict lappend groups [tree_root $inst] $inst
}
set stitched {}
dict for {root members} $groups {
    set sum_x 0
    set sum_y 0
    foreach inst $members {
        lassign [centre $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set group_x [expr {$sum_x / [llength $members]}]
    set group_y [expr {$sum_y / [llength $members]}]

    # Pick the nearest released scan flop whose chain predecessor is a released scan flop of the same tree
    set best ""
    set best_distance 1e30
    foreach inst [$block getInsts] {
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || $inst in $members} continue
        if {![dict exists $start_cells [$inst getName]]} continue
        set scan_net [[$inst findITerm SCD] getNet]
        if {$scan_net eq "NULL"} continue
        set driver [$scan_net getFirstOutput]
        if {$driver eq "NULL"} continue
        set previous [$driver getInst]
        if {![string match sg13g2_sdf* [[$previous getMaster] getName]] || [$driver getMTerm] ne [[$previous getMaster] findMTerm Q]} continue
        if {[tree_root $inst] ne $root || [tree_root $previous] ne $root} continue
        lassign [centre $inst] x y
        set distance [expr {abs($x - $group_x) + abs($y - $group_y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco_apply: no chain of $root to take the new registers"
    }

    # Order the new flops by nearest neighbour from the predecessor
    set scan_net [[$best findITerm SCD] getNet]
    set previous [[$scan_net getFirstOutput] getInst]
    set order {}
    set left $members
    lassign [centre $previous] x y
    while {[llength $left]} {
        set nearest [lindex [lsort -real -index 1 [lmap inst $left {
            lassign [centre $inst] inst_x inst_y
            list $inst [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
        }]] 0 0]
        lappend order $nearest
        set left [lsearch -all -inline -not -exact $left $nearest]
        lassign [centre $nearest] x y
    }

    # Splice them in over SCD and Q, with the successor's scan enable
    set enable [[$best findITerm SCE] getNet]
    [$best findITerm SCD] disconnect
    set chain_net $scan_net
    foreach inst $order {
        [$inst findITerm SCD] connect $chain_net
        [$inst findITerm SCE] connect $enable
        set chain_net [[$inst findITerm Q] getNet]
    }
    [$best findITerm SCD] connect $chain_net
    lappend stitched [list $root [$previous getName] [$best getName] [lmap inst $order {$inst getName}]]
    puts "eco_apply: [llength $order] flops of $root stitched between [$previous getName] and [$best getName]"
}

# Trace each chain from its scan-in pin, through the hold buffers and inverter pairs
# between its flops, and print the lengths as the stitch stage does
proc chain_next {net} {
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set current [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$current in $seen} continue
        lappend seen $current
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {([string match sg13g2_sdf* $master] && $pin eq "SCD") || ([string match sg13g2_dllrq* $master] && $pin eq "D")} {
                return $inst
            }
            if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    return ""
}
source flow/$::env(LEVEL)/scan.tcl
set lengths {}
set latches 0
for {set k 0} {$k < $::env(SCAN_CHAINS)} {incr k} {
    set net [chain_head $block $k]
    set count 0
    while {[set inst [chain_next $net]] ne ""} {
        if {[string match sg13g2_dllrq* [[$inst getMaster] getName]]} {
            incr latches
        } else {
            incr count
        }
        set net [[$inst findITerm Q] getNet]
    }
    lappend lengths $count
}
puts "scan_stitch: $::env(SCAN_CHAINS) chains of [join $lengths {, }] flops, $latches lockup latches, traced after the ECO"

# Route the nets whose pins changed
check_placement -verbose
set touched {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]} {
        lappend touched $name
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
global_connect
global_route -end_incremental
puts "eco_apply: [llength $touched] nets routed again"
detailed_route -output_drc $work/reports/eco_apply_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
set antennas [check_antennas -report_file $work/reports/eco_apply_antenna.rpt]
puts "eco_apply: $antennas nets break the antenna rules"

# Write the record of the change and the database for the repair stage
set handle [open $work/eco_apply.changes w]
foreach inst $added {
    lassign [centre $inst] x y
    puts $handle [list added [$inst getName] [[$inst getMaster] getName] [expr {$x / $dbu}] [expr {$y / $dbu}]]
}
foreach entry $removed {
    puts $handle [list removed {*}$entry]
}
foreach entry $clock_moves {
    puts $handle [list clock {*}$entry]
}
foreach entry $leaf_buffers {
    puts $handle [list leaf_buffer {*}$entry]
}
foreach entry $stitched {
    puts $handle [list scan {*}$entry]
}
foreach name $touched {
    puts $handle [list rerouted $name]
}
close $handle
set handle [open $work/eco_cells.txt w]
foreach inst $added {
    puts $handle [$inst getName]
}
close $handle
set handle [open $work/eco_nets.txt w]
foreach name $touched {
    puts $handle $name
}
close $handle
write_db $work/route.odb
write_def $work/route.def
