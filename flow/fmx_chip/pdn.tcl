# Chip power grid

# Connect the supply pins of the swapped scan flops
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core ring on TopMetal1 and TopMetal2, fed from the eight core supply pads, and a
# mesh of both over the core down to the Metal1 rails
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths {10.0 10.0} -spacings {5.0 5.0} \
    -core_offsets {4.0 4.0} -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 60.0 -offset 30.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -pitch 60.0 -offset 30.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# RAM supply pins run upright on Metal4: Metal5 straps cross them and reach TopMetal1
define_pdn_grid -name ram -macro -cells {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} \
    -voltage_domains CORE
add_pdn_stripe -grid ram -layer Metal5 -width 2.0 -pitch 12.0 -offset 3.0
add_pdn_connect -grid ram -layers {Metal4 Metal5}
add_pdn_connect -grid ram -layers {Metal5 TopMetal1}

# The codec block's TopMetal1 pins are joined from the TopMetal2 mesh above them
define_pdn_grid -name codec -macro -cells fmx_fec -voltage_domains CORE
add_pdn_connect -grid codec -layers {TopMetal1 TopMetal2}

pdngen
