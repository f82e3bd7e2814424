# Patch mapping onto spare cell types

set_thread_count 1

# Read the slow corner and allow the cluster's logic types alone
foreach lib $::env(MAP_LIBS) {
    read_liberty $lib
}
set_dont_use -quiet *
unset_dont_use $::env(MAP_CELLS)
set_design_rules -same_polarity

# Build the patch for area, since it has no clock
read_rtl -top $::env(MAP_TOP) {*}$::env(MAP_FILES)
synthesize -goal area

report_cell_usage > $::env(MAP_OUT).cells
write_netlist $::env(MAP_OUT)
puts "map_spares: $::env(MAP_TOP) written to $::env(MAP_OUT)"
