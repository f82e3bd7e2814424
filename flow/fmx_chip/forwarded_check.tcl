# Forwarded outputs after the tree

source flow/common.tcl
read_db $::env(TIMING_DB)

# Read the mode alone, one corner a session, and time the routed layout on its
# extracted wires
set ::clock_tree_built 1
read_sdc constraints/$::env(LEVEL)_$::env(MODE).sdc
set_propagated_clock [all_clocks]
source flow/rc.tcl
set stage $::env(STAGE)
if {$stage in {route final}} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(BUILD)/reports/forwarded_${stage}_$corner.spef
    read_spef $::env(BUILD)/reports/forwarded_${stage}_$corner.spef
} else {
    estimate_parasitics -placement
}

# Find each forwarded output and the c2p pin of its pad
set outputs {}
foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} continue
    set port [get_property $clock sources]
    if {[get_property $port direction] eq "input"} continue
    foreach path [find_timing_paths -path_group [get_name $clock] -path_delay min -group_path_count 1000 -endpoint_path_count 1] {
        set name [get_full_name [get_property $path endpoint]]
        set pad [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_ports $name]]] -filter "ref_name =~ sg13g2_IOPad*"]
        dict set outputs $name [get_pins -of_objects $pad -filter "lib_pin_name == c2p"]
    }
}

# Hold first, with the latency that the timer gives. The router's timer gives a
# forwarded clock its late latency through the pad only on the hold side (STA-1062),
# even on the pad cell's pin, so take it from there for setup: the board hold is
# 1.0 ns and the hold uncertainty 0.05 ns, and the early latency follows from the 5%
# derates. Sign-off's timer traces the clock on both sides
set holds {}
dict for {port c2p} $outputs {
    set path [lindex [find_timing_paths -through $c2p -to [get_ports $port] -path_delay min] 0]
    dict set holds $port [get_property $path slack]
}
foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} continue
    set hold_path [lindex [find_timing_paths -path_group [get_name $clock] -path_delay min] 0]
    if {$hold_path eq ""} continue
    set late [expr {[get_property $hold_path required] - 1.05}]
    set_clock_latency -source -late $late $clock
    set_clock_latency -source -early [expr {$late * 0.95 / 1.05}] $clock
}

# Write each output's slack, and the worst of each
set report [open $::env(BUILD)/reports/${stage}_$::env(MODE)_${corner}_forwarded.txt w]
set worst_setup 1e9
set worst_hold 1e9
dict for {port c2p} $outputs {
    set path [lindex [find_timing_paths -through $c2p -to [get_ports $port] -path_delay max] 0]
    set setup [get_property $path slack]
    set hold [dict get $holds $port]
    set worst_setup [expr {min($worst_setup, $setup)}]
    set worst_hold [expr {min($worst_hold, $hold)}]
    puts $report [format "%-16s setup %.3f ns hold %.3f ns" $port $setup $hold]
}
close $report
puts [format "forwarded: %s %s %s, %d outputs, worst setup %.3f ns, worst hold %.3f ns" \
    $stage $::env(MODE) $corner [dict size $outputs] $worst_setup $worst_hold]
