# Parasitics as sign-off extracts them

# Sign-off extracts with the same rules and scales the capacitance to the corner:
# the maximum at the slow corner and the minimum at the fast one, 12% either side
set capacitance_scale [dict create slow 1.12 typ 1.0 fast 0.88]

# Extract the routed wires once and write the nominal SPEF
proc extract_nominal {spef} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
}

# Write a corner's copy of a nominal SPEF with its capacitance unit scaled
proc write_corner_spef {nominal corner output} {
    set handle [open $nominal]
    set text [read $handle]
    close $handle
    set scale [dict get $::capacitance_scale $corner]
    if {[string first "*C_UNIT 1 PF" $text] < 0} {
        error "extract: $nominal has no *C_UNIT 1 PF line to scale"
    }
    set handle [open $output w]
    puts -nonewline $handle [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
    close $handle
}

# Read the corner's parasitics into a session that has loaded that corner alone
proc read_corner_parasitics {nominal corner} {
    set output [file rootname $nominal]_$corner.spef
    write_corner_spef $nominal $corner $output
    read_spef $output
    puts "extract: $output read, capacitance scaled by [dict get $::capacitance_scale $corner]"
}
