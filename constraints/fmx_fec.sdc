# Codec partition constraints

source /opt/signoff/sdc.tcl

# Clock on the block's own port
if {$mode eq "shift"} {
    set clock clk_scan
    set period 40.0
} else {
    set clock clk_core
    set period 8.474
}
create_clock -name $clock -period $period [get_ports clk]

# Uncertainty of 3% for setup, rounded up to the picosecond, and 50 ps for hold
set_clock_uncertainty -setup [expr {ceil(30.0 * $period) / 1000.0}] [get_clocks $clock]
set_clock_uncertainty -hold 0.05 [get_clocks $clock]

# Scan enable: constant 0 in function, 1 in scan shift
set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]

# On-chip variation of 5%
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads of the core logic around the block; the block's timing views
# leave the driver out, since the level above times its own
if {![info exists ::env(BLOCK_VIEWS)]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.02 [all_outputs]

# Every port is a core register's neighbour: each side of the boundary gets 40% of
# the period and the wire between them the rest
set budget [expr {0.4 * $period}]
set inputs [all_inputs -no_clocks]
set outside [at_mean_arrival $clock]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0.1 $inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
