# Router settings for a repair on a released layout

source $::env(ECO_BASE_HOOK)

# Hold every released cell as it is, so that a repair adds cells or sizes new ones only
set handle [open $::env(ECO_BUILD)/eco_cells.txt]
set new_cells [dict create]
foreach name [split [read $handle] \n] {
    if {$name ne ""} {
        dict set new_cells $name 1
    }
}
close $handle
foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $new_cells [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
