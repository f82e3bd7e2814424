name,figure,value
fmx_fec,bench_cycles_per_codeword,85
fmx_fec,cell_area_um2,225265
fmx_fec,core_area_um2,569722
fmx_fec,die_area_um2,602511
fmx_fec,excepted_endpoints,0
fmx_fec,exceptions,1
fmx_fec,hold_slack_ns,0.140164
fmx_fec,period_ns,8.474
fmx_fec,power_mw,17.9963
fmx_fec,setup_slack_ns,1.75686
fmx_fec,synth_cells,12450
fmx_fec,timed_endpoints,9506
fmx_fec,wire_length_um,617833
