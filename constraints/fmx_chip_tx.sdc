# Chip, transmit role

set mode tx
source constraints/fmx_chip.sdc
source constraints/fmx_chip_function.sdc
