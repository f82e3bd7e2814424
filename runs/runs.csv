run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,commit
ring_trial_2560,fmx_chip,ring drc,,,,,0 at pad abutments; 1042 density and PDK-cell markers,,uncommitted
fmx_fec_place_1_func,fmx_fec,place,0.747,0.000,-0.445,0.0997,,214117,uncommitted
fmx_fec_place_2_func,fmx_fec,place,2.031,0.000,-0.396,0.0994,,224345,uncommitted
fmx_fec_place_2_shift,fmx_fec,place,20.015,0.000,-0.397,0.0994,,224345,uncommitted
fmx_chip_place_1_tx,fmx_chip,place,-7.959,-57.538,-0.682,0.0993,,,uncommitted
fmx_chip_place_1_rx,fmx_chip,place,-16.779,-422.405,-0.682,0.0993,,,uncommitted
fmx_chip_place_2_tx,fmx_chip,place,-0.513,-2.992,-0.661,0.0994,,533682,uncommitted
fmx_chip_place_2_rx,fmx_chip,place,-1.122,-1.324,-0.661,0.0994,,533682,uncommitted
fmx_chip_place_2_shift,fmx_chip,place,7.113,0.000,-0.661,0.0994,,533682,uncommitted
fmx_chip_place_3_tx,fmx_chip,place,-0.925,-4.146,-0.683,0.0991,,535190,uncommitted
fmx_chip_place_3_rx,fmx_chip,place,-1.968,-2.319,-0.683,0.0991,,535190,uncommitted
fmx_chip_place_3_shift,fmx_chip,place,7.870,0.000,-0.683,0.0991,,535190,uncommitted
