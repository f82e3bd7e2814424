# Chip floorplan

initialize_floorplan -die_area $die_area -core_area $core_area -site CoreSite
source flow/tracks.tcl

# Supply nets first, so that the pads' abutting supply pins join them
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# Pads, corners, fillers and bond pads from the pad list
source flow/padring.tcl

# RAMs and the codec block from the data flow, pins north or south
source flow/place_macros.tcl

# Soft blockages at the channels' mouths keep the placer from filling the way in
foreach mouth $channel_mouths {
    create_blockage -region $mouth -soft
}

# Hold the USB output pairs' delay cells and XOR as the RTL places them: their delay
# matches the falling-edge halves, and repair would trade it for setup or power
set usb_pairs [get_cells u_core.u_usb.u_tx.u_pair_*]
if {[llength $usb_pairs] != 8} {
    error "floorplan: [llength $usb_pairs] cells in the USB output pairs, 8 expected"
}
set_dont_touch $usb_pairs
