# Synthesis of one level

set top $::env(SYNTH_TOP)
set_thread_count $::env(THREADS)

# Read the slow corner, macros last since the first library sets the units
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
set_dont_use $::env(DONT_USE)
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}

# Keep registers as the RTL writes them, so that sign-off can pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design, hardened blocks as boxes; modules missing from the list come from
# the RTL folder
set boxes {}
foreach box $::env(SYNTH_BLACKBOXES) {
    lappend boxes -blackbox $box
}
read_rtl -top $top -library_dir $::env(SYNTH_RTL_DIR) {*}$boxes {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Keep every clock gate that the RTL instantiates, and infer none
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
puts "synth: [llength $gates] clock gates kept"
if {[llength $gates]} {
    set_dont_touch $gates
}

# Keep both tie cells of each revision bit, the unused one with its output open
set ties {}
foreach master {sg13g2_tiehi sg13g2_tielo} {
    set ties [concat $ties [get_cells -hierarchical -filter "ref_name == $master" *u_revision*]]
}
puts "synth: [llength $ties] revision tie cells kept"
if {[llength $ties]} {
    set_dont_touch $ties
}

synthesize {*}$::env(SYNTH_ARGS) -stages $::env(SYNTH_STAGES)

# Reports and netlist
set reports $::env(SYNTH_REPORTS)
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_checks -path_count 10 > $reports/synth_paths.txt
write_netlist $::env(SYNTH_OUT)
puts "synth: $top written to $::env(SYNTH_OUT)"
