# Written by hand for tests/targets/usb_edges.py, with tests/cases/usb_edges_late.v

create_clock -name clk_core -period 8.474 [get_ports core_clk]
set_input_transition 1.0 [all_inputs]
set_load 10.0 [all_outputs]
set_input_delay -clock clk_core 1.0 [get_ports line_in]

# The pins as release 3.0 bounds them: one period, clock latency left out
set_max_delay -ignore_clock_latency 8.474 -to [get_ports {usb_dp usb_dm}]
set_false_path -hold -to [get_ports {usb_dp usb_dm}] ;# the far end does not sample these pins on our clock
