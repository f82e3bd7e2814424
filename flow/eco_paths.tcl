# Slack of the paths that a metal-only change made, in one mode at one corner

source flow/common.tcl
read_db $::env(ECO_DB)
set mode $::env(MODE)

# Read the mode as sign-off reads it, every clock propagated
set ::clock_tree_built 1
read_sdc constraints/$::env(LEVEL)_$mode.sdc
foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} {
        set_propagated_clock $clock
    }
}

# Extract as sign-off does, the capacitance scaled to the corner
source flow/extract.tcl
set nominal $::env(ECO_BUILD)/reports/paths_${mode}_$corner.spef
extract_nominal $nominal
read_corner_parasitics $nominal $corner
file delete $nominal [file rootname $nominal]_$corner.spef

# Time each end that the change reaches: the new register's D, the read data bit's D,
# and every path through a used spare's output
set rows {}
proc worst {kind args} {
    set paths [find_timing_paths -path_delay $kind -group_path_count 1 {*}$args]
    if {![llength $paths]} {
        return [list "-" "-" "-"]
    }
    set path [lindex $paths 0]
    return [list [format %.3f [get_property $path slack]] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
}
set cells [open $::env(ECO_CELLS)]
set report [open $::env(ECO_BUILD)/reports/paths_${mode}_$corner.csv w]
puts $report "mode,corner,through,setup_ns,setup_start,setup_end,hold_ns,hold_start,hold_end"
while {[gets $cells line] >= 0} {
    lassign [split $line " "] inst pin
    if {$inst eq ""} continue
    set target [get_pins $inst/$pin]
    set option [expr {$pin in {D RESET_B} ? "-to" : "-through"}]
    set setup [worst max $option $target]
    set hold [worst min $option $target]
    puts $report [join [list $mode $corner $inst/$pin {*}$setup {*}$hold] ,]
    puts "eco_paths: $mode $corner $inst/$pin setup [lindex $setup 0] hold [lindex $hold 0]"
}
close $cells
close $report
