# Written by hand for tests/targets/clock_report.py, with tests/cases/clock_skewed.v

create_clock -name clk_core -period 8.474 [get_ports clk]
set_input_delay -clock clk_core 1.0 [get_ports data_in]
set_output_delay -clock clk_core 1.0 [get_ports data_out]
