# Routing of a metal-only change in a scratch layout

source flow/common.tcl
read_def $::env(ECO_BUILD)/scratch.def

# Only the changed nets are regular nets here, and every other wire is a special wire
set_routing_layers -signal $::env(ECO_MIN_LAYER)-$::env(ECO_MAX_LAYER)
global_route -congestion_report_file $::env(ECO_BUILD)/reports/scratch_congestion.rpt -verbose
detailed_route -output_drc $::env(ECO_BUILD)/reports/scratch_drc.rpt \
    -bottom_routing_layer $::env(ECO_MIN_LAYER) -top_routing_layer $::env(ECO_MAX_LAYER) -verbose 1

write_def $::env(ECO_BUILD)/scratch_routed.def
