name,figure,value
fmx_chip,bench_cycles,38164
fmx_chip,bench_usb_answer_bits,3
fmx_chip,bench_vcxo_latency_clocks,5
fmx_chip,bench_vcxo_write_clocks,10
fmx_chip,cell_area_um2,594613
fmx_chip,core_area_um2,3.40103e+06
fmx_chip,die_area_um2,6.5536e+06
fmx_chip,excepted_endpoints,3452
fmx_chip,exceptions,20
fmx_chip,hold_slack_ns,0.049968
fmx_chip,max_delays_ns,8.474
fmx_chip,multicycles,1
fmx_chip,period_ns,8.474
fmx_chip,power_mw,233.843
fmx_chip,setup_slack_ns,0.182121
fmx_chip,synth_cells,24810
fmx_chip,timed_endpoints,66693
fmx_chip,wire_length_um,1.68285e+06
fmx_chip_eco1,bench_cycles,38164
fmx_chip_eco1,bench_usb_answer_bits,3
fmx_chip_eco1,bench_vcxo_latency_clocks,5
fmx_chip_eco1,bench_vcxo_write_clocks,10
fmx_chip_eco1,cell_area_um2,579601
fmx_chip_eco1,core_area_um2,3.40103e+06
fmx_chip_eco1,die_area_um2,6.5536e+06
fmx_chip_eco1,excepted_endpoints,3344
fmx_chip_eco1,exceptions,17
fmx_chip_eco1,hold_slack_ns,0.027377
fmx_chip_eco1,max_delays_ns,8.474
fmx_chip_eco1,period_ns,8.474
fmx_chip_eco1,power_mw,231.773
fmx_chip_eco1,setup_slack_ns,0.194996
fmx_chip_eco1,synth_cells,24291
fmx_chip_eco1,timed_endpoints,66131
fmx_chip_eco1,wire_length_um,1.574e+06
fmx_chip_eco2,bench_cycles,38164
fmx_chip_eco2,bench_usb_answer_bits,3
fmx_chip_eco2,bench_vcxo_latency_clocks,5
fmx_chip_eco2,bench_vcxo_write_clocks,10
fmx_chip_eco2,cell_area_um2,578962
fmx_chip_eco2,core_area_um2,3.40103e+06
fmx_chip_eco2,die_area_um2,6.5536e+06
fmx_chip_eco2,excepted_endpoints,3356
fmx_chip_eco2,exceptions,17
fmx_chip_eco2,hold_slack_ns,0.032725
fmx_chip_eco2,max_delays_ns,8.474
fmx_chip_eco2,period_ns,8.474
fmx_chip_eco2,power_mw,231.45
fmx_chip_eco2,setup_slack_ns,0.065454
fmx_chip_eco2,synth_cells,24178
fmx_chip_eco2,timed_endpoints,65615
fmx_chip_eco2,wire_length_um,1.59588e+06
fmx_fec,bench_cycles_per_codeword,85
fmx_fec,cell_area_um2,228585
fmx_fec,core_area_um2,569722
fmx_fec,die_area_um2,602511
fmx_fec,excepted_endpoints,0
fmx_fec,exceptions,1
fmx_fec,hold_slack_ns,0.044652
fmx_fec,period_ns,8.474
fmx_fec,power_mw,18.6438
fmx_fec,setup_slack_ns,0.392233
fmx_fec,synth_cells,12510
fmx_fec,timed_endpoints,9748
fmx_fec,wire_length_um,637805
