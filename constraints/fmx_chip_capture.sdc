# Chip, scan capture

# One scan clock reaches every domain through its multiplexer, and scan enable is
# low, so each path from one domain's registers to another's is a plain synchronous
# path here. None of the function modes' exceptions between domains applies
set mode capture
source constraints/fmx_chip.sdc
source constraints/fmx_chip_test.sdc
