# Hand-off netlists, abstract and parasitics

source flow/common.tcl
source flow/extract.tcl
read_db $::env(HANDOFF_DB)
set top $::env(LEVEL)
set out $::env(HANDOFF_OUT)
file mkdir $out

# Find the cells without logic: fill, antenna diodes, bond pads, pad fillers,
# corners, and the supply pads, which have no signal pin
set kind {^(CORE_SPACER|CORE_ANTENNACELL|CORE_WELLTAP|COVER.*|PAD_SPACER|ENDCAP.*)$}
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { $inst getMaster }]] {
    set signals [lmap pin [$master getMTerms] { if {[$pin getSigType] in {POWER GROUND}} continue; set pin }]
    if {![llength $signals] || [regexp $kind [$master getType]]} {
        lappend physical [$master getName]
    }
}
puts "handoff: physical-only cells [lsort $physical]"

# Write the netlist with and without them
write_verilog -remove_cells $physical $out/$top.v
write_verilog -include_pwr_gnd $out/${top}_physical.v

# Write the abstract of a level that has no views of its own
if {[info exists ::env(HANDOFF_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $out/$top.lef
}

# Extract once and scale the capacitance to each corner
extract_nominal $out/${top}_nominal.spef
foreach name {slow typ fast} {
    write_corner_spef $out/${top}_nominal.spef $name $out/${top}_$name.spef
}
file delete $out/${top}_nominal.spef
