# Pad ring from the pad list

# Pad rows start past the seal-ring offset and the bond pad
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
    -corner_site sg13g2_cornerSite -offset 140

# Place each pad of the list, found by its instance name and master
set block [ord::get_db_block]
set placed {}
set pad_list [open $::env(PAD_LIST)]
gets $pad_list
while {[gets $pad_list line] >= 0} {
    lassign [split $line ,] side row location prefix master
    set found {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] getName] ne $master} continue
        if {$name eq $prefix || [string match "$prefix/*" $name] || [string match "$prefix.*" $name]} {
            lappend found $name
        }
    }
    if {[llength $found] != 1} {
        error "padring: $prefix ($master) matches [llength $found] instances"
    }
    place_pad -row $row -location $location [lindex $found 0]
    lappend placed [lindex $found 0]
}
close $pad_list

# Close the ring with corners and fillers
place_corners sg13g2_Corner
set fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_SOUTH IO_EAST IO_NORTH IO_WEST} {
    place_io_fill -row $row {*}$fillers
}
global_connect
connect_by_abutment

# Put a bond pad outside each signal and supply pad
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} $placed
remove_io_rows
