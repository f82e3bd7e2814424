# Chip settings

# Floorplan: the die side is frozen with the RTL
DIE_SIDE := 2560
CORE_MARGIN := 36
BAND := 100
CHANNEL := 80
MACRO_HALO := 10

# Scan: the flow stitches chains 0 to 11, the codec block holds 12 to 15
SCAN_ENABLE := u_pad_scan_en.u_cell/p2c
SCAN_CHAINS := 12

# Placement: the pads are the ports' drivers and loads
BUFFER_PORTS := 0
