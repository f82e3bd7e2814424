# Interface timing model of one mode at one corner

source flow/common.tcl
read_db $::env(HANDOFF_DB)
set top $::env(LEVEL)
set out $::env(HANDOFF_OUT)
set mode $::env(MODE)

# One corner a session, so that the fast model keeps the fast corner's delays
read_spef $out/${top}_$corner.spef
set ::clock_tree_built 1
read_sdc constraints/${top}_$mode.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name ${top}_${mode}_$corner $out/${top}_${mode}_$corner.lib
