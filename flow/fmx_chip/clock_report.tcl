# Insertion and skew by domain

# Follow a domain's tree from its root net through the tree's buffers to the clock
# pins of its registers, RAMs and the codec block
proc domain_sinks {root} {
    set sinks {}
    set nets [list $root]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master] && [string match clkbuf* [$inst getName]]} {
                lappend nets [[$inst findITerm X] getNet]
            } elseif {![string match sg13g2_IOPad* $master] && ![string match sg13g2_antenna* $master]} {
                lappend sinks [$iterm getInst] [[$iterm getMTerm] getName]
            }
        }
    }
    return $sinks
}

# The role register reaches each multiplexer's select, so the pins below it also see
# that data's arrival. Cut the selects for this count, after every other report
set block [ord::get_db_block]
set muxes [get_cells u_core.u_clk_rst.u_mux_*.u_mux]
set_disable_timing -from S0 -to X $muxes
set_disable_timing -from S1 -to X $muxes
set roots [dict create]
foreach net [$block getNets] {
    if {[regexp {^core_trunk_net_([0-9]+)$} [$net getName] -> index]} {
        if {![dict exists $roots core] || $index > [dict get $roots core_index]} {
            dict set roots core $net
            dict set roots core_index $index
        }
    }
}
dict unset roots core_index
foreach {domain mux} {wide u_mux_wide ret u_mux_ret pix u_mux_pix} {
    dict set roots $domain [[[$block findInst u_core.u_clk_rst.$mux.u_mux] findITerm X] getNet]
}

# Late arrivals of the rising edge at every sink; a RAM's lead is the mean arrival
# at its read-data registers less the arrival at its clock pin
set clock_report [open ${prefix}_clocks.txt w]
puts $clock_report [format "%-6s %6s %10s %10s %8s %10s" domain sinks first_ns last_ns skew_ns ram_lead_ns]
dict for {domain root} $roots {
    set arrivals {}
    set ram_pins {}
    foreach {inst pin} [domain_sinks $root] {
        set name "[$inst getName]/$pin"
        set arrival [sta::pin_property [get_pins $name] arrival_max_rise]
        if {$arrival eq "" || $arrival > 1e6} continue
        if {[[$inst getMaster] isBlock] && ![string match RM_* [[$inst getMaster] getName]]} {
            puts $clock_report [format "%-6s block clock pin %s at %.3f ns" $domain $name $arrival]
            continue
        }
        lappend arrivals $arrival
        if {[string match RM_* [[$inst getMaster] getName]]} {
            lappend ram_pins $inst $pin $arrival
        }
    }
    set lead 0.0
    foreach {ram pin arrival} $ram_pins {
        set wrapper [join [lrange [split [$ram getName] .] 0 end-1] .]
        set port [string tolower [string index $pin 0]]
        set flops [get_pins -quiet "$wrapper.${port}_rdata*/CLK"]
        if {![llength $flops]} continue
        set sum 0.0
        foreach flop $flops {
            set sum [expr {$sum + [sta::pin_property $flop arrival_max_rise]}]
        }
        set lead [expr {max($lead, $sum / [llength $flops] - $arrival)}]
    }
    set first [tcl::mathfunc::min {*}$arrivals]
    set last [tcl::mathfunc::max {*}$arrivals]
    puts $clock_report [format "%-6s %6d %10.3f %10.3f %8.3f %10.3f" $domain [llength $arrivals] $first $last \
        [expr {$last - $first}] $lead]
    puts [format "timing: %s %s %s insertion %.3f ns, skew %.3f ns, RAM lead %.3f ns" \
        $::env(MODE) $corner $domain $last [expr {$last - $first}] $lead]
}
close $clock_report
