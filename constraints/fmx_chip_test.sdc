# Chip pins at the tester

# The tester drives and samples every pin on the scan clock, at the pins
set_input_delay -clock clk_scan -max 8.0 [all_inputs -no_clocks]
set_input_delay -clock clk_scan -min 1.0 [all_inputs -no_clocks]
set_output_delay -clock clk_scan -max 8.0 [all_outputs]
set_output_delay -clock clk_scan -min -1.0 [all_outputs]

# Test mode holds the clock pads as inputs, and the tester holds them at 0
set_case_analysis 0 [get_ports {pix_clk fiber_clk ret_clk}]
