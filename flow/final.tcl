# Final stage

source flow/common.tcl
read_db $::env(BUILD)/eco.odb
if {[file exists $::env(PNR_HOOK)]} {
    source $::env(PNR_HOOK)
}

# Fill the gaps in the rows
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Write the database, DEF and netlist that sign-off and the level above read
write_db $::env(BUILD)/final.odb
write_def $::env(BUILD)/final.def
write_verilog $::env(BUILD)/final.v
