# Launch flops of the forwarded outputs

source flow/common.tcl
read_db $::env(BUILD)/floorplan.odb
if {[file exists $::env(PNR_HOOK)]} {
    source $::env(PNR_HOOK)
}
set sdc_file constraints/$::env(LEVEL)_$::env(MODE).sdc
source flow/read_constraints.tcl

# Ports that a forwarded clock times: a generated clock that leaves on a pad
set outputs {}
foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} continue
    set source [get_property $clock sources]
    if {[get_property $source direction] eq "input"} continue
    foreach path [find_timing_paths -path_group [get_name $clock] -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
        dict set outputs [get_full_name [get_property $path endpoint]] [get_name $clock]
    }
}
if {![dict size $outputs]} {
    error "launch_flops: no output is timed against a forwarded clock in $::env(MODE)"
}

# Trace each port back from its pad's c2p pin to the flop that launches it, through
# the buffers and the gates that the mode holds open. Every path to the port must
# start at that one flop
set list [open $::env(BUILD)/reports/launch_flops_$::env(MODE).txt w]
dict for {port clock} $outputs {
    set pad [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_ports $port]]] -filter "ref_name =~ sg13g2_IOPad*"]
    set c2p [get_pins -of_objects $pad -filter "lib_pin_name == c2p"]
    set paths [find_timing_paths -through $c2p -to [get_ports $port] -path_delay max -group_path_count 20 -endpoint_path_count 20 -unique_paths_to_endpoint]
    set starts [dict create]
    foreach path $paths {
        set cell [get_cells -of_objects [get_property $path startpoint]]
        dict set starts [get_full_name $cell] $cell
    }
    if {[dict size $starts] != 1} {
        error "launch_flops: $port starts at [dict size $starts] registers: [join [dict keys $starts] {, }]"
    }
    lassign [dict keys $starts] flop
    if {![get_property [dict get $starts $flop] is_sequential]} {
        error "launch_flops: $port starts at $flop, which is no flop"
    }
    set between {}
    foreach point [lrange [get_property [lindex $paths 0] points] 0 end-1] {
        set cell [get_cells -of_objects [get_property $point pin]]
        set name [get_full_name $cell]
        if {$name ne $flop && $name ne [get_full_name $pad] && $name ni [dict keys $between]} {
            dict set between $name [get_property $cell ref_name]
        }
    }
    puts $list [list $port $clock $flop [get_full_name $c2p]]
    puts "launch_flops: $port ($clock) from $flop through [dict size $between] cells: [join [dict values $between] {, }]"
}
close $list
puts "launch_flops: $::env(MODE), [dict size $outputs] forwarded outputs"
