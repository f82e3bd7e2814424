# Hand-off constraints of one mode

source flow/common.tcl
read_db $::env(HANDOFF_DB)
set top $::env(LEVEL)
set out $::env(HANDOFF_OUT)

# Read every corner's parasitics, so that each port budget counts from the
# register nearest the mean clock arrival at all three corners at once
foreach name $corners {
    read_spef -corner $name $out/${top}_$name.spef
}

# Read the mode's constraints as sign-off does, on the built tree with clocks propagated
set ::clock_tree_built 1
read_sdc constraints/${top}_$::env(MODE).sdc
set_propagated_clock [all_clocks]

# Drop the library from the driving cells, which would tie the file to one corner
set sdc $out/${top}_$::env(MODE).sdc
write_sdc -no_timestamp -digits 6 $sdc
set handle [open $sdc]
set text [regsub -all {(set_driving_cell) -library \S+} [read $handle] {\1}]
close $handle
set handle [open $sdc w]
puts -nonewline $handle $text
close $handle
