# Block views for the level above

source flow/common.tcl
read_db $::env(BUILD)/place.odb
set ::env(BLOCK_VIEWS) 1
read_sdc constraints/$::env(LEVEL)_func.sdc
source flow/rc.tcl
estimate_parasitics -placement

# One corner a session, so that each view has its own corner's delays
file mkdir $::env(BUILD)/views
write_timing_model -library_name $::env(LEVEL)_$corner $::env(BUILD)/views/$::env(LEVEL)_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(BUILD)/views/$::env(LEVEL).lef
}
