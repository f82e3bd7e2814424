# Block views for the level above

source flow/common.tcl
read_db $::env(BUILD)/final.odb

# Time the routed block with its tree, without the drivers of the level above,
# which times its own
set ::env(BLOCK_VIEWS) 1
set ::clock_tree_built 1
read_sdc constraints/$::env(LEVEL)_func.sdc

# Extract as sign-off does, with the corner's capacitance
source flow/extract.tcl
file mkdir $::env(BUILD)/views
extract_nominal $::env(BUILD)/views/$::env(LEVEL).spef
read_corner_parasitics $::env(BUILD)/views/$::env(LEVEL).spef $corner

# One corner a session, so that each view has its own corner's delays
write_timing_model -library_name $::env(LEVEL)_$corner $::env(BUILD)/views/$::env(LEVEL)_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(BUILD)/views/$::env(LEVEL).lef
}
