# Placed level with estimated wires

# Read the abstracts and the corner's views
set target_start [clock seconds]
proc elapsed {} { return "[expr {[clock seconds] - $::target_start}] s" }
foreach lef $target_lefs {
    read_lef $lef
}
foreach liberty $target_liberty {
    read_liberty $liberty
}

# Read the layout, and estimate its wires as the flow's stages before routing do
read_def $target_def
puts "target: [file tail $target_def] read after [elapsed]"
source flow/rc.tcl
estimate_parasitics -placement

# Read the mode's constraints as the stages after the tree see them
set ::clock_tree_built 1
foreach sdc $target_sdcs {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
puts "target: constraints read after [elapsed]"
