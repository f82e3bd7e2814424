# Codec partition settings

# Floorplan
CORE_UTILIZATION := 0.54
CORE_ASPECT := 1.0
CORE_MARGIN := 10
MACRO_HALO := 10

# Scan
SCAN_ENABLE := scan_en
SCAN_CHAINS := 4
