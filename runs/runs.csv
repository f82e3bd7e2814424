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
fmx_chip_place_4_tx,fmx_chip,place,-0.925,-4.146,-0.683,0.0991,,536409,uncommitted
fmx_chip_place_4_rx,fmx_chip,place,-1.968,-2.319,-0.683,0.0991,,536409,uncommitted
fmx_chip_place_4_shift,fmx_chip,place,7.870,0.000,-0.683,0.0991,,536409,uncommitted
fmx_chip_place_4_capture,fmx_chip,place,7.870,0.000,-0.683,0.0991,,536409,uncommitted
fmx_chip_place_4_forwarded_tx,fmx_chip,place (forwarded estimate),2.895,0.000,-1.319,0.0991,,536409,uncommitted
fmx_chip_place_4_forwarded_rx,fmx_chip,place (forwarded estimate),1.852,0.000,-1.339,0.0991,,536409,uncommitted
fmx_chip_early_capture_2,fmx_chip,early sign-off,,,,,,,uncommitted
fmx_fec_place_3_func,fmx_fec,place,1.552,0.000,-0.516,0.0992,,217674,uncommitted
fmx_fec_cts_1,fmx_fec,cts,1.760,0.000,0.101,,,222924,uncommitted
fmx_fec_grt_1,fmx_fec,grt,2.221,0.000,0.101,0,,223552,uncommitted
fmx_fec_route_1_no_wires,fmx_fec,route,2.246,0.000,-0.094,0,0,224623,uncommitted
fmx_fec_route_2,fmx_fec,route,1.535,0.000,0.144,0,0,224623,uncommitted
fmx_fec_signoff_layout_1,fmx_fec,sign-off checks,1.571,0.000,0.144,0,0,224620,uncommitted
fmx_fec_place_4_func,fmx_fec,place,1.632,0.000,-0.516,0.0992,,,uncommitted
fmx_fec_cts_2,fmx_fec,cts,1.552,0.000,0.100,,,,uncommitted
fmx_fec_grt_2,fmx_fec,grt,2.219,0.000,0.101,0,,,uncommitted
fmx_fec_route_3,fmx_fec,route,1.647,0.000,0.142,0,0,225265,uncommitted
fmx_fec_signoff_1,fmx_fec,sign-off,1.757,0.000,0.140,0,0,225265,uncommitted
fmx_chip_place_5_tx,fmx_chip,place,-0.553,-2.866,-0.665,0.0989,,536230,uncommitted
fmx_chip_place_5_rx,fmx_chip,place,-0.731,-1.366,-0.665,0.0989,,536230,uncommitted
fmx_chip_place_5_shift,fmx_chip,place,7.353,0.000,-0.665,0.0989,,536230,uncommitted
fmx_chip_place_5_capture,fmx_chip,place,7.353,0.000,-0.665,0.0989,,536230,uncommitted
fmx_chip_place_5_forwarded_tx,fmx_chip,place (forwarded estimate),3.267,0.000,-1.265,0.0989,,536230,uncommitted
fmx_chip_place_5_forwarded_rx,fmx_chip,place (forwarded estimate),3.089,0.000,-1.352,0.0989,,536230,uncommitted
fmx_fec_decks_2,fmx_fec,sign-off drc lvs routing,,,,,0,225265,uncommitted
fmx_fec_signoff_2,fmx_fec,sign-off structure lvs drc slack,1.497,0.000,0.121,0,0,224922,uncommitted
fmx_chip_cts_2_tx,fmx_chip,cts,-1.768,-68.731,0.101,,,,uncommitted
fmx_chip_cts_2_rx,fmx_chip,cts,-1.792,-15.110,-0.055,,,,uncommitted
fmx_chip_cts_2_shift,fmx_chip,cts,9.716,0.000,-1.644,,,,uncommitted
fmx_chip_cts_3_tx,fmx_chip,cts,-1.718,-28.869,0.100,,,,uncommitted
fmx_chip_cts_3_rx,fmx_chip,cts,-1.241,-14.342,0.100,,,,uncommitted
fmx_chip_cts_3_shift,fmx_chip,cts,7.364,0.000,-0.384,,,,uncommitted
fmx_chip_cts_4_tx,fmx_chip,cts,0.037,0.000,0.100,,,,uncommitted
fmx_chip_cts_4_rx,fmx_chip,cts,0.106,0.000,0.100,,,,uncommitted
fmx_chip_cts_4_shift,fmx_chip,cts,8.418,0.000,-0.147,,,,uncommitted
fmx_chip_cts_4_capture,fmx_chip,cts,8.418,0.000,-0.147,,,,uncommitted
fmx_chip_cts_4_forwarded_tx,fmx_chip,cts (forwarded check),-0.244,,0.100,,,,uncommitted
fmx_chip_cts_4_forwarded_rx,fmx_chip,cts (forwarded check),-0.418,,0.100,,,,uncommitted
fmx_chip_grt_1,fmx_chip,grt (channel mouths held back 80/70/40/40%),0.249,0.000,0.101,121,,566557,uncommitted
fmx_chip_grt_2,fmx_chip,grt (channel mouths held back 70/55/20/20%),,,,202,,,uncommitted
fmx_chip_cts_5_tx,fmx_chip,cts,0.028,0.000,0.100,,,,uncommitted
fmx_chip_cts_5_rx,fmx_chip,cts,0.098,0.000,0.100,,,,uncommitted
fmx_chip_cts_5_shift,fmx_chip,cts,8.611,0.000,-0.003,,,,uncommitted
fmx_chip_grt_3,fmx_chip,grt,,,,0,,,uncommitted
fmx_chip_route_1,fmx_chip,route,,,,0,0,,uncommitted
fmx_chip_cts_6_forwarded_tx,fmx_chip,cts (forwarded check),0.053,,0.100,,,,uncommitted
fmx_chip_cts_6_forwarded_rx,fmx_chip,cts (forwarded check),-0.341,,0.100,,,,uncommitted
fmx_chip_grt_4,fmx_chip,grt,0.113,0.000,0.100,0,,567871,uncommitted
fmx_chip_route_2_forwarded_tx,fmx_chip,route (forwarded check),0.223,,-0.181,0,0,568486,uncommitted
fmx_chip_route_2_forwarded_rx,fmx_chip,route (forwarded check),0.539,,-0.032,0,0,568486,uncommitted
fmx_chip_route_3_forwarded_tx,fmx_chip,route (chains to 0.1 ns),-0.376,,0.083,0,0,,uncommitted
fmx_chip_route_3_forwarded_rx,fmx_chip,route (chains to 0.1 ns),-0.060,,0.105,0,0,,uncommitted
fmx_chip_route_4_tx,fmx_chip,route,0.015,0.000,0.131,0,0,568486,uncommitted
fmx_chip_route_4_rx,fmx_chip,route,0.598,0.000,0.131,0,0,568486,uncommitted
fmx_chip_route_4_shift,fmx_chip,route,9.434,0.000,0.039,0,0,568486,uncommitted
fmx_chip_route_4_capture,fmx_chip,route,9.434,0.000,0.039,0,0,568486,uncommitted
fmx_chip_route_4_forwarded_tx,fmx_chip,route (forwarded check),0.146,,0.057,0,0,568486,uncommitted
fmx_chip_route_4_forwarded_rx,fmx_chip,route (forwarded check),-0.058,,0.040,0,0,568486,uncommitted
fmx_chip_signoff_1,fmx_chip,sign-off (drc unfinished),-4.543,,,0,,568486,uncommitted
fmx_chip_route_5_tx,fmx_chip,route (frozen RTL; chains start in the pixel domain),0.451,0.000,0.118,2,0,,a9a5db0
fmx_chip_route_5_rx,fmx_chip,route (frozen RTL),0.742,0.000,0.118,2,0,,a9a5db0
fmx_chip_route_5_shift,fmx_chip,route (frozen RTL),9.104,0.000,0.098,2,0,,a9a5db0
fmx_chip_route_5_capture,fmx_chip,route (frozen RTL),9.104,0.000,0.098,2,0,,a9a5db0
fmx_chip_route_5_forwarded_tx,fmx_chip,route (forwarded check; clocks on the pad pins),0.359,,0.027,2,0,,a9a5db0
fmx_chip_route_5_forwarded_rx,fmx_chip,route (forwarded check; clocks on the pad pins),0.382,,0.024,2,0,,a9a5db0
fmx_fec_signoff_3,fmx_fec,sign-off (whole run: SIGNOFF PASS),1.497,,0.121,,0,224922,a9a5db0
fmx_chip_route_6_tx,fmx_chip,route (chains keep first stages from lockups; new fill and bond pad),0.148,0.000,0.125,2,0,,bfac033
fmx_chip_route_6_rx,fmx_chip,route,0.656,0.000,0.125,2,0,,bfac033
fmx_chip_route_6_shift,fmx_chip,route,8.416,0.000,0.042,2,0,,bfac033
fmx_chip_route_6_capture,fmx_chip,route,8.416,0.000,0.042,2,0,,bfac033
fmx_chip_route_6_forwarded_tx,fmx_chip,route (forwarded check),0.294,,0.016,2,0,,bfac033
fmx_chip_route_6_forwarded_rx,fmx_chip,route (forwarded check),0.407,,0.038,2,0,,bfac033
fmx_chip_route_7_tx,fmx_chip,route (codec chains on pixel-domain heads),0.263,0.000,0.128,1,0,,5301171
fmx_chip_route_7_rx,fmx_chip,route,0.723,0.000,0.128,1,0,,5301171
fmx_chip_route_7_shift,fmx_chip,route (router's extraction; gpio[1] to its synchronizer),9.036,0.000,-0.005,1,0,,5301171
fmx_chip_route_7_capture,fmx_chip,route (router's extraction),9.036,0.000,-0.005,1,0,,5301171
fmx_chip_route_7_forwarded_tx,fmx_chip,route (forwarded check),0.306,,0.017,1,0,,5301171
fmx_chip_route_7_forwarded_rx,fmx_chip,route (forwarded check),0.391,,0.041,1,0,,5301171
fmx_chip_route_8_tx,fmx_chip,route (heads before the block taken back; equal to route_6),0.148,0.000,0.125,2,0,,25f1980
fmx_chip_route_8_shift,fmx_chip,route (equal to route_6),8.416,0.000,0.042,2,0,,25f1980
fmx_chip_signoff_2,fmx_chip,sign-off (whole run; fails only on stale configuration and the open items),0.096,,0.038,,0,573800,25f1980
fmx_chip_signoff_3,fmx_chip,sign-off (whole run: SIGNOFF OPEN; 26 passed; open items only),0.096,,0.038,,0,573800,94537b3
fmx_chip_eco_trial_1,fmx_chip,eco and sign-off slack (PDK standard-cell Liberty in the flow; pix_vs misses its one-period bound in tx),-0.061,,0.028,,,,f5908d5
fmx_chip_eco_trial_2,fmx_chip,eco and sign-off slack (sign-off's standard-cell Liberty in the flow; every slack item passes),0.195,,0.027,,,,393cd28
fmx_record_attempt_1,fmx_chip,run of record attempt (make signoff from a clean clone; fec SIGNOFF PASS; chip SIGNOFF FAIL on one stale crossing entry),0.195,,0.027,,0,574261,4dc1e13
fmx_fec_record,fmx_fec,run of record (make signoff from a clean clone: SIGNOFF PASS; 29 passed),1.834,,0.144,,0,224888,3c91524
fmx_chip_record,fmx_chip,run of record (make signoff from a clean clone: SIGNOFF OPEN; 27 passed; pad load and two tool rows open),0.195,,0.027,,0,574261,3c91524
fmx_fec_release_1_0,fmx_fec,signoff run --release on the run of record's build: SIGNOFF PASS; 30 passed,1.834,,0.144,,0,224888,3c91524
fmx_chip_release_1_0,fmx_chip,signoff run --release on the run of record's build: SIGNOFF FAIL on the open items only; 28 passed,0.195,,0.027,,0,574261,3c91524
fmx_fec_record_1_1,fmx_fec,run of record of release 1.1 (make signoff from a clean clone: SIGNOFF PASS; 29 passed),1.834,,0.144,,0,224888,58341e9
fmx_chip_record_1_1,fmx_chip,run of record of release 1.1 (1.0 chip rebuilt: SIGNOFF OPEN; 27 passed; views identical to 1.0),0.195,,0.027,,0,574261,58341e9
fmx_chip_eco1_record,fmx_chip_eco1,run of record of release 1.1 (ECO'd chip: SIGNOFF OPEN; 28 passed; frozen and equiv pass; pad load and two tool rows open),0.195,,0.027,,0,579601,58341e9
fmx_chip_eco1_release_1_1,fmx_chip_eco1,signoff run --release on the run of record's build: SIGNOFF FAIL on the open items only; 29 passed,0.195,,0.027,,0,579601,58341e9
release_views_1_1,fmx_chip_eco1,make release-views RELEASE=1.1: the 1.0 and 1.1 views rebuilt from 58341e9; 50 of 50 with the records' SHA-256,,,,,,,9491fa6
fmx_fec_record_2_0,fmx_fec,run of record of release 2.0 (make signoff from a clean clone: SIGNOFF PASS; 29 passed; 12 spare clusters),1.802,,0.031,,0,227861,37a0978
fmx_chip_record_2_0,fmx_chip,run of record of release 2.0 (SIGNOFF OPEN; 27 passed; pad load and two tool rows open; 44 spare clusters),0.065,,0.032,,0,578962,37a0978
fmx_fec_release_2_0,fmx_fec,signoff run --release on the run of record's build: SIGNOFF PASS; 30 passed,1.802,,0.031,,0,227861,37a0978
fmx_chip_release_2_0,fmx_chip,signoff run --release on the run of record's build: SIGNOFF FAIL on the open items only; 28 passed,0.065,,0.032,,0,578962,37a0978
fmx_fec_record_2_1,fmx_fec,run of record of release 2.1 (SIGNOFF PASS; 29 passed),1.802,,0.031,,0,227861,3233436
fmx_chip_record_2_1_base,fmx_chip,release 2.0 rebuilt in the run of record of release 2.1 (SIGNOFF OPEN; 27 passed; 31 hand-off views at the 2.0 record's SHA-256),0.065,,0.032,,0,578962,3233436
fmx_chip_eco2_record_2_1,fmx_chip_eco2,run of record of release 2.1: lock_lost on 17 spares in Metal1 to Metal3 (SIGNOFF OPEN; 28 passed; pad load and tool rows open; 38 nets changed; 0 cells added or moved),0.065,,0.033,,0,578962,3233436
fmx_fec_release_2_1,fmx_fec,signoff run --release on the run of record's build: SIGNOFF PASS; 30 passed,1.802,,0.031,,0,227861,3233436
fmx_chip_eco2_release_2_1,fmx_chip_eco2,signoff run --release on the run of record's build: SIGNOFF FAIL on the open items only; 29 passed,0.065,,0.033,,0,578962,3233436
fmx_chip_lay3_trial,fmx_chip,trial layout of the 3.0 RTL and layout changes (launch flops in the bands; five tie-lows a cluster; revision jumpers): A 1849215 over the frozen die's 1844156,0.436,0.000,0.040,0,0,1849215,uncommitted
fmx_chip_main_3_0_trial,fmx_chip,trial of the 3.0 flow with the placement area recovery: sign-off timing crossings grid antenna clocks passed; revision trial Metal1 only,0.231,0.000,0.045,0,0,1842251,98287f0
fmx_fec_record_3_0_first,fmx_fec,run of record of release 3.0 (SIGNOFF PASS; 29 passed),0.540,,0.079,,0,226588,b63bdc3
fmx_chip_record_3_0_first,fmx_chip,run of record of release 3.0 (SIGNOFF OPEN; 27 passed; pad load and tool rows open; A 1842251; spare check failed on one tie driving 9 inputs),0.231,,0.045,,0,581218,b63bdc3
fmx_fec_release_3_0_first,fmx_fec,signoff run --release on the run of record's build: SIGNOFF PASS; 30 passed,0.540,,0.079,,0,226588,b63bdc3
fmx_chip_release_3_0_first,fmx_chip,signoff run --release on the run of record's build: SIGNOFF FAIL on the open items only; 28 passed,0.231,,0.045,,0,581218,b63bdc3
fmx_fec_record_3_0,fmx_fec,run of record of release 3.0 (SIGNOFF PASS; 29 passed),0.540,,0.079,,0,226588,5535a89
fmx_chip_record_3_0,fmx_chip,run of record of release 3.0 (SIGNOFF OPEN; 27 passed; pad load and tool rows open; A 1842251; every own check passed),0.231,,0.045,,0,581219,5535a89
fmx_fec_release_3_0,fmx_fec,signoff run --release on the run of record's build: SIGNOFF PASS; 30 passed,0.540,,0.079,,0,226588,5535a89
fmx_chip_release_3_0,fmx_chip,signoff run --release on the run of record's build: SIGNOFF FAIL on the open items only; 28 passed,0.231,,0.045,,0,581219,5535a89
fmx_chip_3_1_pairs_first,fmx_chip,final and sign-off slack; USB pairs with a four-cell chain placed freely (consecutive transitions -3.54 ns at slow; data check -0.075 ns),,,,,0,,uncommitted
fmx_chip_3_1_trial_1,fmx_chip,final and sign-off slack of the mended RTL with the four-cell chain (data check of u_pair_dp -0.051 ns at slow; USB consecutive -3.584 ns at slow; A 1844145),-0.051,,0.038,,0,,3d23d94
fmx_chip_3_1_pairs_fixed_a,fmx_chip,final and sign-off slack; pairs fixed under the pads with scan buffers and the same chain (lines matched to 0.01 ns; consecutive -3.666 ns at slow; data check -0.072 ns),,,,,0,,uncommitted
fmx_chip_3_1_pairs_fixed_b,fmx_chip,final and sign-off slack; pairs fixed and the chain cut to three cells (consecutive -3.365 slow; -3.200 typ; -3.350 fast; data checks met),,,,,0,,uncommitted
fmx_chip_3_1_trial_2,fmx_chip,final and sign-off slack of the release 3.1 tree (96 of 96 slack items; USB 19 of 19; scan shift 8 of 8; A 1845818 over the frozen die's 1844156),0.151,,0.043,,0,,d3d5f09
fmx_chip_3_1_area_margin,fmx_chip,place only; area recovery on paths with more than 0.3 ns instead of 0.4 ns (A 1845263; not adopted),,,,,,,uncommitted
fmx_chip_3_1_area_spend_slack,fmx_chip,place only; the router's slack-for-area option on the 3d23d94 tree (A 1844147 against 1844145 without it; not adopted),,,,,,,uncommitted
fmx_chip_record_3_1,fmx_chip,run of record of release 3.1 (SIGNOFF FAIL; 25 passed; mutants 25 of 30 and unlisted mailbox crossings failed; pad load and tool rows open; A 1845818),,,,,0,,d3d5f09
fmx_fec_record_3_1_b3a7f07,fmx_fec,run of record of release 3.1 (SIGNOFF PASS; 29 checks passed; 42 of 42 slack items),0.392,0.000,0.045,,0,,b3a7f07
fmx_chip_record_3_1_b3a7f07,fmx_chip,run of record of release 3.1 (SIGNOFF FAIL; 25 passed; crossings failed on its stale pending row alone; mutants 25 of 30; pad load and tool rows open; 96 of 96 slack items; A 1845818 over the frozen die's 1844156),0.151,0.000,0.043,,0,1845818,b3a7f07
fmx_fec_record_3_2_758879a,fmx_fec,run of record of release 3.2 (SIGNOFF PASS; 29 checks passed; 42 of 42 slack items; the layout of 3.1),0.392,0.000,0.045,,0,,758879a
fmx_chip_record_3_2_758879a,fmx_chip,run of record of release 3.2 (SIGNOFF OPEN; 26 passed; mutants 25 of 30; pad load and tool rows open; 96 of 96 slack items; A 1853716 over the frozen die's 1844156),0.200,0.000,0.032,,0,1853716,758879a
fmx_fec_whole_c97f068,fmx_fec,whole sign-off run of c97f068 (SIGNOFF PASS; 29 checks passed; 42 of 42 slack items; the layout of 3.1),0.392,0.000,0.045,,0,,c97f068
fmx_chip_whole_c97f068,fmx_chip,whole sign-off run of c97f068 on the release 3.2 layout with usb_resume in the second bench (SIGNOFF OPEN; 27 passed; mutants 26 of 30; pad load and tool rows open; 96 of 96 slack items; A 1853716 over the frozen die's 1844156),0.200,0.000,0.032,,0,1853716,c97f068
fmx_fec_record_3_3_269465b,fmx_fec,run of record of release 3.3 (SIGNOFF PASS; 29 checks passed; 42 of 42 slack items; the layout of 3.1),0.392,0.000,0.045,,0,,269465b
fmx_chip_record_3_3_269465b,fmx_chip,run of record of release 3.3 (SIGNOFF OPEN; 27 passed; mutants 27 of 30 and control 17 of 20; pad load and tool rows open; 96 of 96 slack items; A 1856142 over the frozen die's 1844156),0.182,0.000,0.050,,0,1856142,269465b
fmx_chip_mutants_2e03ba0,fmx_chip,sign-off bench coverage and mutants only with usb_halt in the second bench (SIGNOFF PARTIAL; mutants 27 of 30 and control 20 of 20; coverage 95.4% and 92.4%),,,,,,,2e03ba0
area_trial_1_high_effort,fmx_chip,place (high-effort mapping; A 1849318 over the frozen die's 1844156),0.609,0.000,,,,1849318,uncommitted
area_trial_2_trees,fmx_chip,place (step 1 with trees of eight for the scan enable and five resets; A 1849685),0.635,0.000,,,,1849685,uncommitted
area_trial_3_trees_held,fmx_chip,place (step 2 with the trees held through timing repair; A 1852172),0.635,0.000,,,,1852172,uncommitted
area_trial_4_scan_enable_tree,fmx_chip,place (make area-trial: step 1 with the scan enable's tree held; A 1848861),0.635,0.000,,,,1848861,7a13d75
area_trial_5_recovery_0_3,fmx_chip,place (step 4 with area recovered from 0.3 ns; A 1848776),0.643,0.000,,,,1848776,uncommitted
area_trial_6_patch_1,fmx_chip,place (make area-trial with patch 1 on a copy of the RTL; A 1844986 over the frozen die's 1844156),0.622,0.000,,,,1844986,c3199a8
area_trial_7_patches_1_2,fmx_chip,place (make area-trial with patches 1 and 2; A 1849026),0.579,0.000,,,,1849026,c3199a8
area_trial_8_patches_1_2_3,fmx_chip,place (make area-trial with patches 1 to 3; A 1845644),0.647,0.000,,,,1845644,c3199a8
ci_c990e34,fmx_chip,CI on a clean clone with an empty home folder (15 of 15 steps; mutants 27 of 30 and control 20 of 20),,,,,,,c990e34
fmx_fec_record_3_4_805ed51,fmx_fec,run of record of release 3.4 (SIGNOFF PASS; 29 checks passed; 42 of 42 slack items; device fill 1.2 um off the SRAMs),0.392,0.000,0.045,,0,,805ed51
fmx_chip_record_3_4_805ed51,fmx_chip,run of record of release 3.4 (SIGNOFF OPEN; 27 passed; mutants 27 of 30 and control 20 of 20; pad load and tool rows open; 96 of 96 slack items; A 1856142 over the frozen die's 1844156; device fill 1.2 um off the SRAMs),0.182,0.000,0.050,,0,1856142,805ed51
fmx_fec_release_3_4,fmx_fec,signoff run --release on the run of record's build: SIGNOFF PASS; 30 passed,0.392,,0.045,,0,,805ed51
fmx_chip_release_3_4,fmx_chip,signoff run --release on the run of record's build: SIGNOFF FAIL on the open items only; 28 passed; chip bench alone 26 of 30 and 16 of 20,0.182,,0.050,,0,1856142,805ed51
fmx_fec_kit_drc_3_4,fmx_fec,make kit-drc: the kit's DRC runner with main and extra rules without global density on the 3.4 layout,,,,,0,,13b2420
fmx_chip_kit_drc_3_4,fmx_chip,make kit-drc-chip: the kit's DRC runner with main extra and density rules on the 3.4 layout,,,,,0 outside the kit's cells; 336 metal1_pin_Offgrid in the kit's 28 bidirectional 30 mA pads,,13b2420
ci_13b2420,fmx_chip,CI on a clean clone with an empty home folder (16 of 16 steps; mutants 27 of 30 and control 20 of 20),,,,,,,13b2420
ci_6722695,fmx_chip,CI on a clean clone with an empty home folder (16 of 16 steps; mutants 27 of 30 and control 20 of 20),,,,,,,6722695
