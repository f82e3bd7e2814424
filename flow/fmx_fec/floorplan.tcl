# Codec partition floorplan

initialize_floorplan -die_area $die_area -core_area $core_area -site CoreSite
source flow/tracks.tcl

# Delay RAM on the south edge, mirrored so that its pins face north
source flow/place_macros.tcl

# Pins face the neighbours at the top: the mux and demux west, the interleaver
# north, the fiber pads east
set_io_pin_constraint -region left:* -pin_names [concat \
    [get_ports {clk rst_n scan_en enc_enable dec_enable dec_flush}] \
    [get_ports {scan_in[*] enc_in_* dec_out_*}]]
set_io_pin_constraint -region top:* -pin_names [get_ports {enc_out_* dec_in_*}]
set_io_pin_constraint -region right:* -pin_names [get_ports {scan_out[*]}]
place_pins -hor_layers Metal3 -ver_layers Metal4 -corner_avoidance 20 -min_distance 2
