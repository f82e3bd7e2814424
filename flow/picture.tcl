# Picture of a placed or routed level

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
foreach sram {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_lef $kit/sg13g2_sram/lef/$sram.lef
}
foreach lef [split $::env(EXTRA_LEFS)] {
    if {$lef ne ""} { read_lef $lef }
}
read_def $::env(PICTURE_DEF)

# Find whether the level is routed
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

# Hide the supply grid and the instance names. Cells are too small to be drawn at
# this size, so a placed level shows its placement density instead
proc draw_picture {routed} {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    if {!$routed} {
        gui::set_heatmap Placement GridX 20
        gui::set_heatmap Placement GridY 20
        gui::set_display_controls "Heat Maps/Placement Density" visible true
    }
    gui::fit
    save_image -width 400 $::env(PICTURE)
}

# Display controls and heat maps need the window, which save_image alone does not open
puts "picture: [expr {$routed ? "routed" : "placed"}] $::env(PICTURE_DEF)"
file delete -force $::env(PICTURE)
gui::show [list draw_picture $routed] false
if {![file exists $::env(PICTURE)]} {
    error "picture: $::env(PICTURE) was not written"
}
puts "picture: wrote $::env(PICTURE)"
