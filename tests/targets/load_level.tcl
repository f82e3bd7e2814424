# Flat level with its parasitics

# Read the corner's views
set target_start [clock seconds]
proc elapsed {} { return "[expr {[clock seconds] - $::target_start}] s" }
foreach liberty $target_liberty {
    read_liberty $liberty
}

# Link the netlists of every level into one flat design
foreach netlist $target_netlists {
    read_verilog $netlist
}
link_design $target_top
puts "target: $target_top linked after [elapsed]"

# Annotate each level's wires; a block's SPEF goes under its instance
foreach entry $target_spefs {
    lassign $entry spef instance
    if {$instance eq ""} {
        read_spef $spef
    } else {
        read_spef -path $instance $spef
    }
    puts "target: parasitics [file tail $spef] read[expr {$instance eq {} ? {} : " under $instance"}] after [elapsed]"
}

# Read the mode's constraints as the routed layout sees them
set ::clock_tree_built 1
foreach sdc $target_sdcs {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
puts "target: constraints read after [elapsed]"
