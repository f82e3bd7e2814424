# Chip constraints

source /opt/signoff/sdc.tcl

set core_period 8.474
set link_period 10.0
set pixel_period 13.468
set scan_period 40.0

# Core clock, or the scan clock on the same pad in test mode
set test [expr {$mode in {shift capture}}]
if {$test} {
    create_clock -name clk_scan -period $scan_period [get_ports core_clk]
} else {
    create_clock -name clk_core -period $core_period [get_ports core_clk]
}

# Line reference from the serializer: wide port in transmit, return link in receive
if {!$test} {
    create_clock -name clk_line -period $link_period [get_ports line_ref_clk]
}

# Received forwarded clock: return link in transmit, wide port in receive
if {$mode eq "tx"} {
    create_clock -name clk_rxf -period $link_period [get_ports ret_clk]
} elseif {$mode eq "rx"} {
    create_clock -name clk_rxf -period $link_period [get_ports fiber_clk]
}

# Pixel clock: video port in transmit, VCXO in receive
if {$mode eq "tx"} {
    create_clock -name clk_pix -period $pixel_period [get_ports pix_clk]
} elseif {$mode eq "rx"} {
    create_clock -name clk_pix -period $pixel_period [get_ports vcxo_clk]
}

# Forwarded clocks leave on their pads, each the copy of its domain's clock. Each is
# defined on its pad cell's pad pin, where it leaves the chip: the port adds no delay,
# and on a bidirectional port the timer finds no path from the master clock
# (STA-1062), which would leave the clock without its latency through the pad
if {$mode eq "tx"} {
    create_generated_clock -name clk_fiber_fwd -source [get_ports line_ref_clk] -master_clock clk_line \
        -divide_by 1 [get_pins {u_pad_fiber_clk*.u_cell/pad}]
} elseif {$mode eq "rx"} {
    create_generated_clock -name clk_pix_fwd -source [get_ports vcxo_clk] -master_clock clk_pix \
        -divide_by 1 [get_pins {u_pad_pix_clk*.u_cell/pad}]
    create_generated_clock -name clk_ret_fwd -source [get_ports line_ref_clk] -master_clock clk_line \
        -divide_by 1 [get_pins {u_pad_ret_clk*.u_cell/pad}]
}

# Uncertainty of 3% of each period for setup, rounded up to the picosecond, and 50 ps for hold
set periods {
    clk_core 8.474 clk_scan 40.0 clk_line 10.0 clk_rxf 10.0 clk_fiber_fwd 10.0 clk_ret_fwd 10.0
    clk_pix 13.468 clk_pix_fwd 13.468
}
foreach clock [all_clocks] {
    set period [dict get $periods [get_name $clock]]
    set_clock_uncertainty -setup [expr {ceil(30.0 * $period) / 1000.0}] $clock
    set_clock_uncertainty -hold 0.05 $clock
}

# Role and pixel source are register bits that change only while the datapath is in
# reset. Each function mode holds them where they select the domain clocks; the data
# logic keeps both roles, so that every pad is timed both ways
if {!$test} {
    set role [expr {$mode eq "rx"}]
    set_case_analysis $role [get_pins {u_core?u_clk_rst?u_mux_wide?u_mux/S0 u_core?u_clk_rst?u_mux_ret?u_mux/S0}]
    set_case_analysis $role [get_pins {u_core?u_clk_rst?u_mux_pix?u_mux/S0}]
}
# Test mode and scan enable are tied off by the board in function. The tester holds
# test mode in shift and capture, and scan enable in shift alone
set_case_analysis $test [get_ports test_mode]
set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]

# On-chip variation of 5%
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Board loads: 8 pF on the fiber ports, 10 pF elsewhere; edges of 1 ns at the inputs
set fiber_ports [get_ports {fiber_data[*] fiber_clk ret_data[*] ret_clk}]
set_load 10.0 [all_outputs]
set_load 8.0 $fiber_ports
set_input_transition 1.0 [all_inputs]
