# Forwarded-clock outputs before the tree

source flow/common.tcl
read_db $::env(TIMING_DB)
set sdc_file constraints/$::env(LEVEL)_$::env(MODE).sdc
source flow/read_constraints.tcl
source flow/rc.tcl
estimate_parasitics -placement

# With ideal clocks a forwarded clock leaves its port at time 0 while its data pays
# a whole pad. Give each forwarded clock the delay of its own pad, driven with the
# edge of a tree leaf, and keep its master's registers at time 0, so that the pad is
# timed as a leaf of the same tree as the registers. Set latencies are not derated,
# so the pad's delay takes the constraints' 5% of on-chip variation here
set leaf_slew 0.15
set variation 0.05
set prefix $::env(BUILD)/reports/$::env(STAGE)_$::env(MODE)_$corner
set summary [open ${prefix}_forwarded.txt w]
foreach clock [all_clocks] {
    set port [get_property $clock sources]
    if {![get_property $clock is_generated] || [get_property $port direction] eq "input"} continue
    set pad [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $port]] -filter "ref_name =~ sg13g2_IOPad*"]
    set pad_pin [get_pins -of_objects $pad -filter "lib_pin_name == pad"]
    set c2p [get_pins -of_objects $pad -filter "lib_pin_name == c2p"]
    set_assigned_transition $leaf_slew $c2p
    set edge [get_timing_edges -from $c2p -to $pad_pin]
    set early [expr {(1.0 - $variation) * [get_property $edge delay_min_rise]}]
    set late [expr {(1.0 + $variation) * [get_property $edge delay_max_rise]}]
    set_clock_latency -source -early $early $clock
    set_clock_latency -source -late $late $clock

    # Time each output of this clock, and state when its data changes after the edge
    set name [get_name $clock]
    set latest [find_timing_paths -path_group $name -path_delay max -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
    set earliest [find_timing_paths -path_group $name -path_delay min -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $latest]} continue
    report_checks -path_group $name -path_delay max -fields {slew cap} -digits 3 > ${prefix}_${name}_setup.txt
    report_checks -path_group $name -path_delay min -fields {slew cap} -digits 3 > ${prefix}_${name}_hold.txt
    set first [lindex $earliest 0]
    set last [lindex $latest 0]
    set change_min [expr {[tcl::mathfunc::min {*}[lmap path $earliest {get_property $path arrival}]] - $late}]
    set change_max [expr {[tcl::mathfunc::max {*}[lmap path $latest {get_property $path arrival}]] - $early}]
    set line [format "%s %s: pad %.3f to %.3f ns, %d outputs, setup %.3f ns (%s), hold %.3f ns (%s), data changes %.3f to %.3f ns after the edge" \
        $name $corner $early $late [llength $latest] \
        [get_property $last slack] [get_full_name [get_property $last endpoint]] \
        [get_property $first slack] [get_full_name [get_property $first endpoint]] \
        $change_min $change_max]
    puts $summary $line
    puts "forwarded: $line"
}
close $summary
