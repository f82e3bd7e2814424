# Router settings for a repair on a released layout

source $::env(ECO_BASE_HOOK)

# Read a list of names that the change wrote
proc eco_names {file} {
    set handle [open $file]
    set names [dict create]
    foreach name [split [read $handle] \n] {
        if {$name ne ""} {
            dict set names $name 1
        }
    }
    close $handle
    return $names
}

# Hold every released cell as it is, and every net whose pins the change left alone,
# so that a repair buffers and sizes only what the change made or joined
set new_cells [eco_names $::env(ECO_BUILD)/eco_cells.txt]
foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $new_cells [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
set changed_nets [eco_names $::env(ECO_BUILD)/eco_nets.txt]
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![dict exists $changed_nets [$net getName]]} {
        $net setDoNotTouch 1
    }
}
