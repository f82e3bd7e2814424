# SDF of the chip at one corner and mode

# Read the corner's cells, pads and SRAMs
foreach liberty $::env(SDF_LIBS) {
    read_liberty $liberty
}

# Read the chip and the codec block's netlists and link them as one design
read_verilog $::env(SDF_BLOCK_NETLIST)
read_verilog $::env(SDF_NETLIST)
link_design fmx_chip

# Annotate the chip's wires, then the block's under its instance
read_spef $::env(SDF_SPEF)
read_spef -path $::env(SDF_BLOCK_INSTANCE) $::env(SDF_BLOCK_SPEF)

# Read the mode's constraints, which set the board loads and the role's clock selects
read_sdc $::env(SDF_SDC)

# Report the worst slack and the latest output, for comparison with sign-off
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -to [all_outputs] -path_delay max -format end -digits 3

# Write every cell and wire delay with the same value as minimum, typical and maximum
write_sdf -include_typ -digits 4 -no_timestamp $::env(SDF_OUT)
exit
