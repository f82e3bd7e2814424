# Timing of one mode at one corner

source flow/common.tcl
read_db $::env(TIMING_DB)

# Clocks are propagated once the tree is built, and the port budgets follow it
set stage $::env(STAGE)
set ::clock_tree_built [expr {$stage ne "place"}]
set sdc_file constraints/$::env(LEVEL)_$::env(MODE).sdc
source flow/read_constraints.tcl
source flow/rc.tcl

# Wires as placed, as globally routed, or extracted from the routed layout. The
# extraction reaches the timer only through a SPEF file
if {$stage in {route final}} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(BUILD)/reports/${stage}_$corner.spef
    read_spef $::env(BUILD)/reports/${stage}_$corner.spef
} elseif {$stage eq "grt"} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# Write the paths, limits and clock figures
set prefix $::env(BUILD)/reports/${stage}_$::env(MODE)_$corner
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 3 > ${prefix}_setup.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 3 > ${prefix}_hold.txt
report_checks -path_delay max -group_path_count 1 -format end > ${prefix}_groups.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.txt
if {$::clock_tree_built} {
    report_clock_skew -digits 3 > ${prefix}_skew.txt
    report_clock_latency -digits 3 > ${prefix}_latency.txt
    set level_report flow/$::env(LEVEL)/clock_report.tcl
    if {[file exists $level_report]} {
        source $level_report
    }
}

# One line of figures for the run table
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]
set summary [open ${prefix}_summary.txt w]
puts $summary [format "mode %s corner %s wns_ns %.3f tns_ns %.3f hold_ns %.3f" \
    $::env(MODE) $corner [expr {min($wns, 0.0)}] $tns $hold]
close $summary
puts [format "timing: %s %s worst setup slack %.3f ns, total %.3f ns, worst hold slack %.3f ns" \
    $::env(MODE) $corner $wns $tns $hold]
