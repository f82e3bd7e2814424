name,figure,value
fmx_fec,bench_cycles_per_codeword,85
fmx_fec,cell_area_um2,224922
fmx_fec,core_area_um2,566873
fmx_fec,die_area_um2,599587
fmx_fec,excepted_endpoints,0
fmx_fec,exceptions,1
fmx_fec,hold_slack_ns,0.120942
fmx_fec,period_ns,8.474
fmx_fec,power_mw,17.8667
fmx_fec,setup_slack_ns,1.49686
fmx_fec,synth_cells,12400
fmx_fec,timed_endpoints,9506
fmx_fec,wire_length_um,613128
