# Clock arrivals at every sink

source [file join [file dirname [info script]] $target_loader]

# Find arrivals everywhere
with_output_to_variable ignored { report_worst_slack -max }

# Time from the clock's edge to the rise at a pin. A falling-edge register has an
# inverter ahead of its pin, and its arrival counts from the clock's fall
proc latency {path} {
    if {$path eq "NULL" || ![regexp {[\^v](?:max|min) (\S+) ([\^v])} [$path tag] -> name edge]} {
        return ""
    }
    set edge_time [lindex [[get_clocks $name] waveform] [expr {$edge eq "v"}]]
    return [format %.4f [expr {([$path arrival] - $edge_time) * 1e9}]]
}

# The earliest or latest clock arrival at a pin. A pin's worst arrival can be data:
# in the test modes a clock multiplexer's select comes from a register, whose
# output reaches the domain's clock pins through the multiplexer
proc clock_path {vertex bound} {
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
    return $found
}

# The clock edge that a path starts from
proc clock_edge {path} {
    if {$path eq "NULL" || ![regexp {[\^v](?:max|min) \S+ ([\^v])} [$path tag] -> edge]} {
        return ""
    }
    return [expr {$edge eq "v" ? "fall" : "rise"}]
}

# Write the rise arrival of each register and SRAM clock pin, early and late, and
# the clock edge that it follows
set sinks [all_registers -clock_pins]
set flop_clock [dict create]
set file [open $target_output.sinks.csv w]
puts $file "pin,cell,clocks,early_ns,late_ns,edge"
foreach pin $sinks {
    set name [get_full_name $pin]
    set cell [get_property [$pin instance] ref_name]
    dict set flop_clock [get_full_name [$pin instance]] $name
    set clocks [join [lsort [lmap clock [get_property $pin clocks] { get_name $clock }]] +]
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach bound {min max} {
        lappend times [latency [clock_path $vertex $bound]]
    }
    lappend times [clock_edge [clock_path $vertex max]]
    puts $file "$name,$cell,$clocks,[join $times ,]"
}
close $file
puts "target: [llength $sinks] clock sinks"

# Register clock pins of a group of pins, found through the instances they lie on,
# other than the SRAM itself
proc clock_pins_of {pins flop_clock sram} {
    set found {}
    foreach pin $pins {
        set instance [get_full_name [$pin instance]]
        if {$instance ne $sram && [dict exists $flop_clock $instance]} {
            lappend found [dict get $flop_clock $instance]
        }
    }
    return [lsort -unique $found]
}

# Write the flops of each SRAM port: those that drive its inputs and those that
# take its read data
set file [open $target_output.srams.csv w]
puts $file "sram_pin,flop_pin,role"
set ports 0
foreach sram [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
    set name [get_full_name $sram]
    foreach port {A B} {
        set clock [get_pins $name/${port}_CLK]
        set inputs {}
        foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
            set pin_name [get_name $pin]
            if {[string match ${port}_* $pin_name] && $pin_name ne "${port}_CLK"} {
                lappend inputs $pin
            }
        }
        set drivers [get_fanin -to $inputs -startpoints_only -flat]
        set readers [get_fanout -from [get_pins $name/${port}_DOUT*] -endpoints_only -flat]
        foreach {pins role} [list $drivers input $readers read] {
            foreach flop [clock_pins_of $pins $flop_clock $name] {
                puts $file "[get_full_name $clock],$flop,$role"
            }
        }
        incr ports
    }
}
close $file
puts "target: $ports SRAM ports"
