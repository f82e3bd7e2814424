# USB output pairs at the pins

source [file join [file dirname [info script]] $target_loader]

# Enumerate early paths too. The function modes leave the hold side of these pins
# unchecked, which takes them out of the early search without changing any arrival
unset_path_exceptions -hold -to [get_ports $target_ports]

# Find arrivals everywhere
with_output_to_variable ignored { report_worst_slack -max }

# The earliest or latest clock arrival at a register's clock pin from the clock edge
# that it follows, that edge and its time, in ns. A falling-edge register has an
# inverter ahead of its pin, so its pin rises after the clock's fall
proc clock_arrival {pin bound} {
    set vertex [lindex [$pin vertices] 0]
    set found NULL
    set iterator [$vertex path_iterator rise $bound]
    while {[$iterator has_next]} {
        set path [$iterator next]
        if {[string first "(clock prop)" [$path tag]] < 0} continue
        if {$found eq "NULL" || ($bound eq "max" ? [$path arrival] > [$found arrival] : [$path arrival] < [$found arrival])} {
            set found $path
        }
    }
    $iterator finish
    if {$found eq "NULL" || ![regexp {[\^v](?:max|min) (\S+) ([\^v])} [$found tag] -> clock edge]} {
        return {}
    }
    set edge_time [lindex [[get_clocks $clock] waveform] [expr {$edge eq "v"}]]
    return [list [expr {([$found arrival] - $edge_time) * 1e9}] [expr {$edge eq "v" ? "fall" : "rise"}] [expr {$edge_time * 1e9}]]
}

# Write one row for every launch flop of each line, every transition of its output
# and of the pin, with the delay from the clock's edge at its port to the flop's
# clock pin and to the pin, early and late
set file [open $target_output.csv w]
puts $file "port,flop,edge,q,pin,clock_early_ns,clock_late_ns,pin_early_ns,pin_late_ns"
set rows 0
foreach port_name $target_ports {
    set port [get_ports $port_name]
    set pad [get_cells -of_objects [get_pins -of_objects [get_nets $port_name]] -filter "ref_name =~ sg13g2_IOPad*"]
    set c2p [get_pins -of_objects $pad -filter "lib_pin_name == c2p"]
    set clock_pins {}
    foreach start [get_fanin -to $c2p -startpoints_only -flat] {
        if {[get_property $start is_register_clock]} {
            lappend clock_pins $start
        }
    }
    puts "target: $port_name launched by [llength $clock_pins] flops"
    foreach clock_pin $clock_pins {
        set flop [$clock_pin instance]
        set early [clock_arrival $clock_pin min]
        set late [clock_arrival $clock_pin max]
        if {![llength $early] || ![llength $late]} {
            puts "target: [get_full_name $flop] has no clock arrival"
            continue
        }
        set edge_time [lindex $late 2]
        set q [get_pins -of_objects $flop -filter "direction == output"]

        # Time each pair of transitions through the flop's output, the XOR being
        # non-unate, from the clock's edge at its port to the pin
        foreach q_edge {rise fall} {
            foreach pin_edge {rise fall} {
                set times {}
                foreach bound {min max} {
                    set paths [find_timing_paths -from $clock_pin -${q_edge}_through $q -through $c2p \
                        -${pin_edge}_to $port -path_delay $bound -unconstrained]
                    if {![llength $paths]} break
                    set end [lindex [get_property [lindex $paths 0] points] end]
                    lappend times [format %.4f [expr {[get_property $end arrival] - $edge_time}]]
                }
                if {[llength $times] != 2} {
                    puts "target: no path from [get_full_name $flop] ($q_edge) to $port_name ($pin_edge)"
                    continue
                }
                puts $file [join [list $port_name [get_full_name $flop] [lindex $late 1] $q_edge $pin_edge \
                    [format %.4f [lindex $early 0]] [format %.4f [lindex $late 0]] {*}$times] ,]
                incr rows
            }
        }
    }
}
close $file
puts "target: $rows launch rows"
