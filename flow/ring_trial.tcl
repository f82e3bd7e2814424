# Pad ring trial

source flow/common.tcl

read_verilog $::env(BUILD)/ring_trial.v
link_design fmx_ring_trial

# Core inside the ring, rows only for the floorplan to exist
set die $::env(DIE_SIDE)
set inner [expr {320 + 20}]
initialize_floorplan -die_area "0 0 $die $die" \
    -core_area "$inner $inner [expr {$die - $inner}] [expr {$die - $inner}]" -site CoreSite

source flow/padring.tcl

write_def $::env(BUILD)/ring_trial.def
