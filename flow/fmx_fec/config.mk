# Codec partition settings

# Floorplan
CORE_UTILIZATION := 0.54
CORE_ASPECT := 1.0
CORE_MARGIN := 10
MACRO_HALO := 10

# Scan
SCAN_ENABLE := scan_en
SCAN_CHAINS := 4

# Placement: a buffer at each port, as a block's level above expects
BUFFER_PORTS := 1
