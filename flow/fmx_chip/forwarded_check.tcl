# Forwarded outputs after the tree

source flow/common.tcl
read_db $::env(TIMING_DB)

# Read the mode alone, one corner a session. A routed layout is timed on its
# extracted wires twice: as extracted, and with the capacitance scaled to the corner
# as sign-off scales it, which is the figure that counts
set ::clock_tree_built 1
read_sdc constraints/$::env(LEVEL)_$::env(MODE).sdc
set_propagated_clock [all_clocks]
source flow/rc.tcl
source flow/extract.tcl
set stage $::env(STAGE)
set extracted [expr {$stage in {route final}}]
if {$extracted} {
    set spef $::env(BUILD)/reports/forwarded_${stage}_$::env(MODE)_$corner.spef
    extract_nominal $spef
    read_spef $spef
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

# Time every output, hold first with the latency that the timer gives. The router's
# timer gives a forwarded clock its late latency through the pad only on the hold
# side (STA-1062), even on the pad cell's pin, so take it from there for setup: the
# board hold is 1.0 ns and the hold uncertainty 0.05 ns, and the early latency
# follows from the 5% derates. Sign-off's timer traces the clock on both sides
proc time_outputs {outputs} {
    set forwarded [lmap clock [all_clocks] {if {![get_property $clock is_generated]} continue; set clock}]
    foreach clock $forwarded {
        unset_clock_latency -source $clock
    }
    set holds {}
    dict for {port c2p} $outputs {
        set path [lindex [find_timing_paths -through $c2p -to [get_ports $port] -path_delay min] 0]
        dict set holds $port [get_property $path slack]
    }
    foreach clock $forwarded {
        set hold_path [lindex [find_timing_paths -path_group [get_name $clock] -path_delay min] 0]
        if {$hold_path eq ""} continue
        set late [expr {[get_property $hold_path required] - 1.05}]
        set_clock_latency -source -late $late $clock
        set_clock_latency -source -early [expr {$late * 0.95 / 1.05}] $clock
    }
    set slacks {}
    dict for {port c2p} $outputs {
        set path [lindex [find_timing_paths -through $c2p -to [get_ports $port] -path_delay max] 0]
        dict set slacks $port [list [get_property $path slack] [dict get $holds $port]]
    }
    return $slacks
}

proc worst {slacks index} {
    tcl::mathfunc::min {*}[lmap {port pair} $slacks {lindex $pair $index}]
}

# Time the wires as extracted, then scaled to the corner
set nominal [time_outputs $outputs]
set scaled $nominal
if {$extracted} {
    read_corner_parasitics $spef $corner
    set scaled [time_outputs $outputs]
}

# Write each output's slack, and the worst of each
set report [open $::env(BUILD)/reports/${stage}_$::env(MODE)_${corner}_forwarded.txt w]
if {$extracted} {
    puts $report [format "%-16s %-24s %s" port "corner-scaled wires" "extracted wires"]
}
dict for {port pair} $scaled {
    set line [format "%-16s setup %.3f ns hold %.3f ns" $port {*}$pair]
    if {$extracted} {
        append line [format "   setup %.3f ns hold %.3f ns" {*}[dict get $nominal $port]]
    }
    puts $report $line
}
close $report
set line [format "forwarded: %s %s %s, %d outputs, worst setup %.3f ns, worst hold %.3f ns" \
    $stage $::env(MODE) $corner [dict size $outputs] [worst $scaled 0] [worst $scaled 1]]
if {$extracted} {
    append line [format " with the capacitance scaled by %s (as extracted %.3f and %.3f ns)" \
        [dict get $capacitance_scale $corner] [worst $nominal 0] [worst $nominal 1]]
}
puts $line
