# Block views for the level above

source flow/common.tcl
read_db $::env(BUILD)/final.odb

# Time the routed block with its tree, without the drivers of the level above,
# which times its own
set ::env(BLOCK_VIEWS) 1
set ::clock_tree_built 1
read_sdc constraints/$::env(LEVEL)_func.sdc
extract_parasitics -ext_model_file $::env(RCX_RULES)
file mkdir $::env(BUILD)/views
write_spef $::env(BUILD)/views/$::env(LEVEL)_$corner.spef
read_spef $::env(BUILD)/views/$::env(LEVEL)_$corner.spef

# One corner a session, so that each view has its own corner's delays
write_timing_model -library_name $::env(LEVEL)_$corner $::env(BUILD)/views/$::env(LEVEL)_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(BUILD)/views/$::env(LEVEL).lef
}
