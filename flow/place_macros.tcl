# Macros placed by master and instance name

set block [ord::get_db_block]
foreach place $macro_places {
    lassign $place master pattern x y orientation
    set found 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        if {![string match $pattern [$inst getName]]} continue
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
        $inst setPlacementStatus FIRM
        incr found
    }
    if {$found != 1} {
        error "place_macros: $master $pattern matches $found instances"
    }
}

# Keep rows clear of every macro by its halo
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)
