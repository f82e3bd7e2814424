# Chip, scan shift

set mode shift
source constraints/fmx_chip.sdc
source constraints/fmx_chip_test.sdc
