# Flat timing of every level together

source [file join [file dirname [info script]] load_level.tcl]

# Count the drivers with loads whose nets lack parasitics, by level. A net that
# crosses into a block takes the parasitics of one level only, so those are
# counted apart
proc level_of {pin} {
    set found top
    foreach entry $::target_spefs {
        set instance [lindex $entry 1]
        if {$instance ne "" && [string first "$instance/" [get_full_name $pin]] == 0} {
            set found $instance
        }
    }
    return $found
}
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set unannotated [dict create boundary 0]
foreach line [split $text \n] {
    if {![regexp {^ (\S.*)$} $line -> name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        error "driver $name of the annotation report not found"
    }
    set net [$pin net]
    if {$net eq "NULL"} continue

    # A pad cell's pad pin reaches its port through the bond pad's own metal, and the
    # board's load is set on the port
    if {[string match sg13g2_IOPad* [get_property [$pin instance] ref_name]]} continue
    set loads 0
    set levels [list [level_of $pin]]
    set members [$net connected_pin_iterator]
    while {[$members has_next]} {
        set member [$members next]
        if {[$member is_load]} {
            incr loads
            lappend levels [level_of $member]
        }
    }
    $members finish
    if {$loads == 0} continue
    set levels [lsort -unique $levels]
    dict incr unannotated [expr {[llength $levels] > 1 ? "boundary" : [lindex $levels 0]}]
}
puts "target: parasitics counted after [elapsed]"

# Find the worst slacks
set setup [format %.4f [sta::worst_slack -max]]
set hold [format %.4f [sta::worst_slack -min]]
set tns [format %.4f [sta::total_negative_slack -max]]
puts "target: timed after [elapsed]"

# Keep the worst paths
report_checks -path_delay max -group_path_count 10 -format end > $target_output.setup_ends.txt
report_checks -path_delay min -group_path_count 10 -format end > $target_output.hold_ends.txt
report_checks -path_delay max -fields {slew cap fanout} -digits 3 > $target_output.setup.txt
report_checks -path_delay min -fields {slew cap fanout} -digits 3 > $target_output.hold.txt

# Keep the worst slack of each output, the forwarded ones among them
report_checks -to [all_outputs] -path_delay max -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint \
    -format end -digits 3 > $target_output.outputs_setup.txt
report_checks -to [all_outputs] -path_delay min -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint \
    -format end -digits 3 > $target_output.outputs_hold.txt

# Write the figures
set file [open $target_output.figures w]
puts $file "setup_ns $setup"
puts $file "hold_ns $hold"
puts $file "tns_ns $tns"
puts $file "instances [llength [get_cells -hierarchical *]]"
foreach level [lsort -unique [concat top [lmap entry $target_spefs { lindex $entry 1 }] boundary]] {
    if {$level eq ""} continue
    puts $file "unannotated $level [expr {[dict exists $unannotated $level] ? [dict get $unannotated $level] : 0}]"
}
close $file
puts "target: setup $setup ns, hold $hold ns, paths written after [elapsed]"
