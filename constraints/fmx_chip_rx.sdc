# Chip, receive role

set mode rx
source constraints/fmx_chip.sdc
source constraints/fmx_chip_function.sdc
