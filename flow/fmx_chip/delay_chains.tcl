# Delay chains of the forwarded outputs

source flow/common.tcl
read_db $::env(BUILD)/cts.odb
if {[file exists $::env(PNR_HOOK)]} {
    source $::env(PNR_HOOK)
}

# Read the mode alone, without the layout's cut of these outputs. This session holds
# one corner, because a forwarded clock's latency would mix two
set ::clock_tree_built 1
read_sdc constraints/$::env(LEVEL)_$::env(MODE).sdc
set_propagated_clock [all_clocks]
source flow/rc.tcl
set_dont_use $::env(LAYOUT_DONT_USE)
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Feed each forwarded clock's pad from its domain's root buffer, ahead of the tree,
# as the output budgets assume. The tree builder hung it on a leaf, which made the
# chains longer than the idle side's bound of one core period allows, and on the
# multiplexer itself the pad's load slowed the whole domain by up to 1.5 ns
if {$corner eq "fast"} {
    foreach {pad domain} {fiber_clk u_mux_wide pix_clk u_mux_pix ret_clk u_mux_ret} {
        set clock [get_clocks -quiet [dict get {fiber_clk clk_fiber_fwd pix_clk clk_pix_fwd ret_clk clk_ret_fwd} $pad]]
        if {![llength $clock]} continue
        set pad_cell [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_ports $pad]]] -filter "ref_name =~ sg13g2_IOPad*"]
        set c2p [$block findITerm [get_full_name [get_pins -of_objects $pad_cell -filter "lib_pin_name == c2p"]]]
        set root [[[$block findInst clkbuf_root_$domain] findITerm X] getNet]
        set leaf [$c2p getNet]
        if {$leaf eq $root} continue
        $c2p disconnect
        $c2p connect $root
        if {[llength [$leaf getITerms]] == 1} {
            set buffer [[$leaf getFirstOutput] getInst]
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $leaf
        }
        puts "delay_chains: $pad fed from the root of $domain"
    }
    estimate_parasitics -placement
}

set core [$block getCoreArea]
set delay_cell sg13g2_dlygate4sd3_1
set cell_delay 0.30
set fine_cell sg13g2_dlygate4sd1_1
set fine_delay 0.10
set margin $::env(HOLD_SLACK_MARGIN)

# Find each forwarded output and the c2p pin of its pad
set outputs {}
foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} continue
    set port [get_property $clock sources]
    if {[get_property $port direction] eq "input"} continue
    set paths [find_timing_paths -path_group [get_name $clock] -path_delay min -group_path_count 1000 -endpoint_path_count 1]
    foreach path $paths {
        set name [get_full_name [get_property $path endpoint]]
        set pad [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_ports $name]]] -filter "ref_name =~ sg13g2_IOPad*"]
        dict set outputs $name [get_pins -of_objects $pad -filter "lib_pin_name == c2p"]
    }
}
puts "delay_chains: $::env(MODE), [dict size $outputs] forwarded outputs"

# Hold slack of one output through its pad's data pin
proc output_hold {port c2p} {
    set path [find_timing_paths -through $c2p -to [get_ports $port] -path_delay min]
    if {![llength $path]} {
        return 1e9
    }
    return [get_property [lindex $path 0] slack]
}

# At the slow corner, check setup with the chains. The router's timer gives a
# forwarded clock its latency through the pad only on the hold side (STA-1062), even
# on the pad cell's pin, while sign-off's timer traces it there on both sides. Take
# the late latency from the hold side: the outputs' board hold is 1.0 ns and the hold
# uncertainty 0.05 ns, and the early latency follows from the 5% derates
if {$corner eq "slow"} {
    set report [open $::env(BUILD)/reports/cts_delay_chains_$::env(MODE)_$corner.txt w]
    foreach clock [all_clocks] {
        if {![get_property $clock is_generated]} continue
        set name [get_name $clock]
        set hold_path [lindex [find_timing_paths -path_group $name -path_delay min] 0]
        if {$hold_path eq ""} continue
        set late [expr {[get_property $hold_path required] - 1.05}]
        set early [expr {$late * 0.95 / 1.05}]
        set_clock_latency -source -late $late $clock
        set_clock_latency -source -early $early $clock
        puts [format "delay_chains: %s latency %.3f to %.3f ns" $name $early $late]
    }
    set worst 1e9
    dict for {port c2p} $outputs {
        set path [lindex [find_timing_paths -through $c2p -to [get_ports $port] -path_delay max] 0]
        set slack [get_property $path slack]
        set worst [expr {min($worst, $slack)}]
        puts $report [format "%-16s setup %.3f ns hold %.3f ns" $port $slack [output_hold $port $c2p]]
    }
    close $report
    puts [format "delay_chains: %s slow, worst setup %.3f ns" $::env(MODE) $worst]
    exit
}

# Put delay cells ahead of each pad's data pin until its hold slack reaches the margin.
# The first round sizes each chain from the slack in long cells, leaving less than one
# of them short; later rounds add one short cell where the estimate fell short, so
# that no output carries much more delay than its hold needs, since each cell costs
# the same output's setup about twice as much at the slow corner
set added 0
for {set round 0} {$round < 8} {incr round} {
    set short 0
    dict for {port c2p} $outputs {
        set slack [output_hold $port $c2p]
        if {$slack >= $margin} continue
        incr short
        set cells [expr {$round == 0 ? int(floor(($margin - $slack) / $cell_delay)) : 1}]
        set cell [expr {$round == 0 ? $delay_cell : $fine_cell}]
        if {$cells == 0} {
            set cells 1
            set cell $fine_cell
        }
        set iterm [$block findITerm [get_full_name $c2p]]
        set box [$iterm getBBox]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
        for {set k 0} {$k < $cells} {incr k} {
            set inst [insert_buffer -load_pins $c2p -buffer_cell $cell -location [list $x $y] \
                -buffer_name forward_delay -net_name forward_delay]
            set_dont_touch $inst
            incr added
        }
    }
    puts "delay_chains: round $round, $short outputs under the hold margin"
    if {!$short} break
    detailed_placement
    estimate_parasitics -placement
}

# Report each output's slack with its chain
set report [open $::env(BUILD)/reports/cts_delay_chains_$::env(MODE)_$corner.txt w]
dict for {port c2p} $outputs {
    puts $report [format "%-16s hold %.3f ns" $port [output_hold $port $c2p]]
}
close $report
puts "delay_chains: $added delay cells in $::env(MODE)"

detailed_placement
check_placement -verbose
global_connect
write_db $::env(BUILD)/cts.odb
