# Global placement stage

source flow/common.tcl
read_db $::env(BUILD)/floorplan.odb
if {[file exists $::env(PNR_HOOK)]} {
    source $::env(PNR_HOOK)
}
set sdc_file $::env(FLOW_SDC)
source flow/read_constraints.tcl
source flow/rc.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Fix the forwarded outputs' launch flops in front of their pads first, so that the
# placer gathers their fan-in around them and the spares keep clear of them
if {[info exists ::env(LAUNCH_FLOPS)] && [llength $::env(LAUNCH_FLOPS)]} {
    source flow/fix_launch_flops.tcl
}

# Fix the chip's USB output pairs under their pads too, for the same reason and
# because their two halves must match
if {[file exists flow/$::env(LEVEL)/usb_pairs.tcl]} {
    source flow/$::env(LEVEL)/usb_pairs.tcl
}

# Weight nets by timing, but keep the netlist as synthesized. The placer's own repair
# buffers and sizes on rough places (GPL-0107, some 31,000 um2 at overflow 0.3) more
# than the repair of the placement stage needs on legal ones, and A is short of room
global_placement -timing_driven -density $::env(PLACE_DENSITY) -keep_resize_below_overflow 0

# Put in the spare clusters, fixed and held, so that their flops join the chains
source flow/spares.tcl

# Stitch the chains by place, then let the placer settle the new loads
source flow/scan_stitch.tcl
protect_spares
global_placement -incremental -density $::env(PLACE_DENSITY)

# Fail on an endpoint that no constraint reaches. A clock's own port, the port of a
# clock defined on its pad cell's pin (a forwarded clock), and an endpoint that a delay
# bound times (an asynchronous pin's synchronizer) count as reached
check_setup -unconstrained_endpoints -verbose > $::env(BUILD)/reports/globalplace_unconstrained.txt
set report [open $::env(BUILD)/reports/globalplace_unconstrained.txt]
set listed [lrange [split [read $report] "\n"] 1 end]
close $report
set loose 0
foreach name $listed {
    set name [string trim $name]
    if {$name eq ""} continue
    set port [get_ports -quiet $name]
    if {[llength $port] && [sta::is_clock_src [sta::get_port_pin $port]]} continue
    if {[llength $port] && [llength [lsearch -all -inline -not [lmap pin [get_pins -quiet -of_objects [get_nets -of_objects $port]] {sta::is_clock_src $pin}] 0]]} continue
    set endpoint [expr {[llength $port] ? $port : [get_pins -quiet $name]}]
    with_output_to_variable paths {report_checks -to $endpoint -format end}
    if {[regexp {\((MET|VIOLATED)\)} $paths]} continue
    puts "globalplace: nothing constrains $name"
    incr loose
}
if {$loose} {
    error "globalplace: $loose unconstrained endpoints"
}

write_db $::env(BUILD)/globalplace.odb
write_verilog $::env(BUILD)/globalplace.v
write_def $::env(BUILD)/globalplace.def
