# ECO session of one mode at one corner

source flow/common.tcl
read_db $::env(ECO_DB)
if {[file exists $::env(PNR_HOOK)]} {
    source $::env(PNR_HOOK)
}
set mode $::env(MODE)
set step $::env(ECO_STEP)
set work $::env(BUILD)/eco
set block [ord::get_db_block]

# Read the mode as sign-off reads it: its own constraints, every clock propagated,
# and none of the layout's additions
set ::clock_tree_built 1
read_sdc constraints/$::env(LEVEL)_$mode.sdc
foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} {
        set_propagated_clock $clock
    }
}

# Extract as sign-off does, with the vias at the technology LEF's resistance and
# the capacitance scaled to the corner
source flow/extract.tcl
set nominal $work/${step}_${mode}_$corner.spef
extract_nominal $nominal
read_corner_parasitics $nominal $corner
file delete $nominal [file rootname $nominal]_$corner.spef

# Find the cells that the stage leaves as they are: pads, blocks and memories,
# antenna diodes, the forwarded outputs' delay chains and every clock-network cell,
# which takes in the forwarded clocks' own buffers
set held_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isPad] || [$master isBlock] || [$master getName] eq $::env(ANTENNA_DIODE)
        || [string match forward_delay* $name]} {
        dict set held_cells $name 1
    }
}
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] eq "output" && [get_property $pin is_clock]} {
        dict set held_cells [get_full_name [get_property $pin instance]] 1
    }
}

# Find the nets between a pad and its port, which carry the board's load
set pad_nets {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isPad]} {
            dict set pad_nets [$net getName] 1
        }
    }
}

# Tell why the stage leaves a net's violation, if it does
proc held_reason {net_name} {
    global block held_cells pad_nets
    if {[dict exists $pad_nets $net_name]} {
        return "pad to port, the board's load"
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [dict exists $held_cells [[$iterm getInst] getName]]} {
            return "driven by [[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName])"
        }
    }
    return ""
}

# Find the forwarded clocks, generated clocks that leave on a pad
set forwarded {}
foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} continue
    set source [get_property $clock sources]
    if {[get_property $source direction] ne "input"} {
        lappend forwarded [get_name $clock]
    }
}

# Sort the ends that miss into those to repair and those to leave
set left {}
set kept {}
proc sort_misses {kind paths} {
    global left kept forwarded
    set misses 0
    foreach path $paths {
        set slack [get_property $path slack]
        if {$slack >= 0} continue
        incr misses
        set end [get_property $path endpoint]
        set name [get_full_name $end]
        set clock [get_property $path endpoint_clock]
        set clock_name [expr {$clock eq "NULL" || $clock eq "" ? "" : [get_name $clock]}]
        set item [list $kind $name $slack [format "%.3f ns" $slack]]
        if {$clock_name in $forwarded} {
            lappend kept [list {*}$item "forwarded output on $clock_name"]
        } else {
            lappend left $item
        }
    }
    return $misses
}

# Judge hold first, with the latency that the timer gives
set hold [sta::worst_slack -min]
set hold_misses [sort_misses hold [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]

# The timer gives a forwarded clock its latency through the pad only on the hold
# side (STA-1062), while sign-off's timer traces it on both. Take the late latency
# for setup from the hold side and the early one from the 5% derates
foreach name $forwarded {
    set path [lindex [find_timing_paths -path_group $name -path_delay min] 0]
    if {$path eq ""} continue
    set late [expr {[$path target_clk_delay] * 1e9}]
    set_clock_latency -source -late $late [get_clocks $name]
    set_clock_latency -source -early [expr {$late * 0.95 / 1.05}] [get_clocks $name]
}
set setup [sta::worst_slack -max]
set setup_misses [sort_misses setup [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]

# Judge slew, capacitance and fanout from the timer's list of violators, whose
# count must match the timer's own
set report $work/${step}_${mode}_${corner}_electrical.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
set handle [open $report]
set lines [split [read $handle] \n]
close $handle
set counts [dict create slew 0 capacitance 0 fanout 0]
set kind ""
foreach line $lines {
    set line [string trim $line]
    if {$line eq "" || [string match -* $line] || [string match Pin* $line]} continue
    switch -- $line {
        "max slew" { set kind slew; continue }
        "max capacitance" { set kind capacitance; continue }
        "max fanout" { set kind fanout; continue }
    }
    if {$kind eq "" || ![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\(VIOLATED\)$} $line -> pin limit value slack]} {
        error "eco: unread line in $report: $line"
    }
    dict incr counts $kind
    set object [get_pins -quiet $pin]
    if {![llength $object]} {
        set object [get_ports $pin]
    }
    set net [get_full_name [get_nets -of_objects $object]]
    set item [list $kind $pin [expr {$limit - $value}] "$value (limit $limit)"]
    set reason [held_reason $net]
    if {$reason ne ""} {
        lappend kept [list {*}$item $reason]
    } else {
        lappend left $item
    }
}
foreach {kind count} [list slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
        fanout [sta::max_fanout_violation_count]] {
    if {[dict get $counts $kind] != $count} {
        error "eco: $report lists [dict get $counts $kind] $kind violators, the timer counts $count"
    }
}

# Count the nets that have pins to join and no wire. A pad's pin meets its port
# without one
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] ne "NULL" || [dict exists $pad_nets [$net getName]]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend left [list unrouted [$net getName] -1 "no wire"]
        incr unrouted
    }
}

# Write the figures for the stage's report
set figures [dict create mode $mode corner $corner setup [format %.3f $setup] setup_misses $setup_misses \
    hold [format %.3f $hold] hold_misses $hold_misses {*}$counts left $left kept $kept]
set handle [open $work/${step}_${mode}_$corner.dict w]
puts $handle $figures
close $handle
puts [format "eco: %s %s %s, setup %.3f ns (%d misses), hold %.3f ns (%d misses), slew %d, capacitance %d, fanout %d, %d nets unrouted, %d to repair, %d held" \
    $step $mode $corner $setup $setup_misses $hold $hold_misses {*}[dict values $counts] $unrouted [llength $left] [llength $kept]]

if {$::env(ECO_REPAIR) && [llength $left]} {
    source flow/eco_repair.tcl
}
