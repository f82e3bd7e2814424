# SDF of the codec block at one corner

# Read the corner's cells and SRAM
read_liberty $::env(SDF_CELL_LIB)
read_liberty $::env(SDF_SRAM_LIB)

# Read the routed netlist, its parasitics and the function constraints
read_verilog $::env(SDF_NETLIST)
link_design fmx_fec
read_spef $::env(SDF_SPEF)
read_sdc $::env(SDF_SDC)

# Report the worst slack and the latest output, for comparison with sign-off
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -to [all_outputs] -path_delay max -format end -digits 3

# Write every cell and wire delay with the same value as minimum, typical and maximum
write_sdf -include_typ -digits 4 -no_timestamp $::env(SDF_OUT)
exit
