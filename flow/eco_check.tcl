# Database and checks of a spliced metal-only change

source flow/common.tcl
read_def $::env(ECO_BUILD)/route.def
set block [ord::get_db_block]

# Check the wires by metal alone, and the rules around the change
set faults [check_wiring]
puts "eco_check: check_wiring finds $faults faults"
set box [split [string trim [read [open $::env(ECO_BUILD)/route_box.txt]]] " "]
drt::check_drc -output_file $::env(ECO_BUILD)/reports/eco_drc.rpt -box $box
set markers 0
foreach category [$block getMarkerCategories] {
    incr markers [llength [$category getAllMarkers]]
}
puts "eco_check: $markers rule violations around the change"
set antennas [check_antennas -report_file $::env(ECO_BUILD)/reports/eco_antenna.rpt]
puts "eco_check: $antennas nets break the antenna rules"

write_db $::env(ECO_BUILD)/route.odb
write_verilog $::env(ECO_BUILD)/route.v
if {$faults || $markers || $antennas} {
    error "eco_check: the spliced layout has $faults wiring faults, $markers rule violations and $antennas antenna nets"
}
