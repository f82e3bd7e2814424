# Codec partition settings

# Floorplan
CORE_UTILIZATION := 0.54
CORE_ASPECT := 1.0
CORE_MARGIN := 10
MACRO_HALO := 10

# The outline is frozen with release 2.0, and its core may fill to this share
export OUTLINE := 773.76 778.68
export CORE_MAX_UTILIZATION := 0.55

# Spare clusters: along the SRAM's pin edge, then spread over the logic
export SPARE_PITCH := 300
export SPARE_CHANNEL := 0
export SPARE_SRAM := 2
export SPARE_UNITS :=
export SPARE_LOGIC := 10

# Scan
SCAN_ENABLE := scan_en
SCAN_CHAINS := 4

# Placement: a buffer at each port, as a block's level above expects
BUFFER_PORTS := 1
