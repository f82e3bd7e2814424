# Duty cycle of the forwarded clocks at the pins

# Read the corner's cells, pads and SRAMs, both netlists and their wires
foreach liberty $::env(SDF_LIBS) {
    read_liberty $liberty
}
read_verilog $::env(SDF_BLOCK_NETLIST)
read_verilog $::env(SDF_NETLIST)
link_design fmx_chip
read_spef $::env(SDF_SPEF)
read_spef -path $::env(SDF_BLOCK_INSTANCE) $::env(SDF_BLOCK_SPEF)

# Take the mode's loads, input transitions and clock selects, then drop its clocks
# Without them the clock network times as data, so each edge's delay from the source pin
# to the forwarded pin can be reported on its own.
read_sdc $::env(SDF_SDC)
foreach clock [all_clocks] {
    catch {delete_generated_clock $clock}
}
foreach clock [all_clocks] {
    catch {delete_clock $clock}
}

# Report the rising and the falling edge through each source and forwarded pin pair
foreach {source forwarded period} $::env(DUTY_PAIRS) {
    set arrival {}
    foreach edge {rise fall} {
        set path [find_timing_paths -${edge}_from [get_ports $source] -to [get_ports $forwarded] \
                      -unconstrained -path_delay max]
        if {[llength $path] != 1} {
            puts "duty: no $edge path from $source to $forwarded"
            exit 1
        }
        lappend arrival [get_property [lindex [get_property [lindex $path 0] points] end] arrival]
    }
    lassign $arrival rise fall
    set high [expr {$period / 2.0 + $fall - $rise}]
    puts [format "duty: %s from %s: rise %.3f ns, fall %.3f ns, high %.3f of %.3f ns, %.1f%%" \
              $forwarded $source $rise $fall $high $period [expr {100.0 * $high / $period}]]
}
exit
