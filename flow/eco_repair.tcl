# ECO repair of one mode at one corner

# Repair with the layout's additions, which cut the pads' output enables and the
# forwarded clocks, and with the layout's cells
set layout_sdc constraints/$::env(LEVEL)_layout.sdc
if {[file exists $layout_sdc]} {
    read_sdc $layout_sdc
}
source flow/rc.tcl
set_dont_use $::env(LAYOUT_DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Hold the cells and nets that the stage leaves, and keep their own marks to put back
set marked {}
foreach name [dict keys $held_cells] {
    set inst [$block findInst $name]
    if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend marked $inst
    }
}
foreach name [dict keys $pad_nets] {
    set net [$block findNet $name]
    if {![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend marked $net
    }
}

# Record every cell's master and place, and every net's pins
proc snapshot {} {
    global block
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    set nets [dict create]
    foreach net [$block getNets] {
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        dict set nets [$net getName] [lsort $pins]
    }
    return [list $cells $nets]
}
lassign [snapshot] cells_before nets_before

# Repair only the kinds that miss
set kinds [lsort -unique [lmap item $left { lindex $item 0 }]]
puts "eco: $step $mode $corner repairs [join $kinds {, }]"
global_route -start_incremental
if {[llength [lsearch -all -inline -regexp $kinds {^(slew|capacitance|fanout)$}]]} {
    repair_design
}
if {"setup" in $kinds} {
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_pin_swap
}
if {"hold" in $kinds} {
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 8
}

# Legalise the new and resized cells alone: every other cell is locked in place
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
    if {[dict get $cells_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Compare with the record: cells added, resized, moved and removed, and the nets
# whose pins changed or whose cells did
lassign [snapshot] cells_after nets_after
set changes {}
set touched [lmap item [lsearch -all -inline -index 0 $left unrouted] { lindex $item 1 }]
dict for {name entry} $cells_after {
    lassign $entry master x y
    set inst [$block findInst $name]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            lappend nets [$net getName]
        }
    }
    set nets [lsort -unique $nets]
    if {![dict exists $cells_before $name]} {
        lappend changes [list added $name $master [expr {$x / double([$block getDbUnitsPerMicron])}] \
            [expr {$y / double([$block getDbUnitsPerMicron])}] $nets]
        lappend touched {*}$nets
        continue
    }
    lassign [dict get $cells_before $name] old_master old_x old_y
    if {$old_master ne $master} {
        lappend changes [list resized $name $old_master $master]
        lappend touched {*}$nets
    } elseif {$old_x != $x || $old_y != $y} {
        lappend changes [list moved $name $master [expr {($x - $old_x) / double([$block getDbUnitsPerMicron])}] \
            [expr {($y - $old_y) / double([$block getDbUnitsPerMicron])}]]
        lappend touched {*}$nets
    }
}
dict for {name entry} $cells_before {
    if {![dict exists $cells_after $name]} {
        lappend changes [list removed $name [lindex $entry 0]]
    }
}
dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
        lappend touched $name
    }
}

# Route the touched nets again on the guides of the incremental global route
set rerouted {}
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend rerouted $name
    lappend changes [list rerouted $name]
}
global_connect
global_route -end_incremental
puts "eco: $step $mode $corner, [llength $changes] changes, [llength $rerouted] nets routed again"
set drc_report $work/${step}_${mode}_${corner}_drc.rpt
detailed_route -output_drc $drc_report \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# Count the violations that routing leaves. A report in another form counts by its
# lines, so that none passes unread
set handle [open $drc_report]
set text [string trim [read $handle]]
close $handle
set drc_count [regexp -all -line {^\s*violation type} $text]
if {!$drc_count && $text ne ""} {
    set drc_count [llength [split $text \n]]
}
set antennas [check_antennas -report_file $work/${step}_${mode}_${corner}_antenna.rpt]
puts "eco: $step $mode $corner, $drc_count routing violations, $antennas nets break the antenna rules"
if {$drc_count || $antennas} {
    lappend changes [list routing $drc_count $antennas $drc_report]
}

# Put back the marks, and write the database and the changes
foreach object $marked {
    $object setDoNotTouch 0
}
write_db $::env(ECO_DB)
set handle [open $work/${step}_${mode}_$corner.changes w]
foreach change $changes {
    puts $handle $change
}
close $handle
