run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,commit
vlsq_slice_place_1,vlsq_slice,place,0.078,0.000,-0.007,,,2711,632f473
vlsq_synth_1,vlsq,synth,,,,,,5267,632f473
vlsq_place_1,vlsq,place,-0.361,-45.788,-0.020,,,6163,65d5e5c
vlsq_place_2,vlsq,place,-0.449,-3.720,-0.019,,,6436,7784f28
vlsq_slice_place_2,vlsq_slice,place (fanout cap; dropped),-0.026,-0.582,0.006,,,2746,6b97e46
vlsq_slice_place_2,vlsq_slice,place,0.079,0.000,0.006,,,2744,6b97e46
vlsq_slice_cts_1,vlsq_slice,cts (hold margin 20 ps),0.045,0.000,0.020,,,3015,6b97e46
vlsq_slice_cts_1,vlsq_slice,cts,0.054,0.000,0.010,,,2897,6b97e46
vlsq_slice_route_1,vlsq_slice,groute,0.031,0.000,0.011,0,,2916,6b97e46
vlsq_slice_route_1,vlsq_slice,final,0.0315,0.000,0.0107,0,0,2916,6b97e46
vlsq_slice_signoff_1,vlsq_slice,signoff,0.0538,0.000,0.0068,0,0,2566,6b97e46
vlsq_slice_signoff_2,vlsq_slice,signoff,0.0558,0.000,0.0103,0,0,2551,6b97e46
vlsq_eco_trial_1,vlsq,eco trial base (L1 and writeback at 50%),0.0996,0.000,0.0103,84,0,54893,232974a
vlsq_eco_trial_1,vlsq,eco trial (wide M6 rule; dropped),,,,,5286,,232974a
vlsq_eco_trial_1,vlsq,eco trial (one repeater; dropped),0.0087,0.000,,,0,55035,232974a
vlsq_eco_trial_1,vlsq,eco trial,0.0297,0.000,0.0103,5,0,55143,232974a
vlsq_place_3,vlsq,place,0.036,0.000,0.0052,,,,d9c473e
vlsq_cts_1,vlsq,cts,0.0655,0.000,0.010,,,,d9c473e
vlsq_route_1,vlsq,groute,0.0488,0.000,0.0101,93,,,d9c473e
vlsq_route_1,vlsq,final,0.0521,0.000,0.0056,93,0,7329,d9c473e
vlsq_slice_signoff_3,vlsq_slice,signoff PASS,0.0668,0.000,0.0096,0,0,2524,ab2596f
vlsq_signoff_1,vlsq,signoff FAIL,0.1055,0.000,0.0095,93,517,7329,before d9c473e
vlsq_signoff_drc_2,vlsq,signoff --only drc (rebuilt top),,,,,0,,d5dd701
vlsq_place_3,vlsq,place (scan_en timed in func),-0.0995,-0.227,,,,7348,7784f28
vlsq_cts_1,vlsq,cts (first tree),-0.2027,-8.779,0.0098,,,,7784f28
vlsq_route_1,vlsq,groute (crosstalk cures on),-0.1671,-7.886,0.0058,1674,,,7784f28
vlsq_route_1,vlsq,route (L1 pins on M7),,,,,176,,7784f28
vlsq_route_1,vlsq,final (rebuilt top),0.0891,0.000,0.0100,90,0,7552,d5dd701
vlsq_signoff_1,vlsq,signoff partial (rebuilt top),0.0866,,0.0097,90,0,7552,d5dd701
vlsq_slice_route_2,vlsq_slice,place,0.0471,0.000,0.0066,,,2839,52c5158
vlsq_slice_route_2,vlsq_slice,final,0.0524,0.000,0.0099,0,0,2976,52c5158
vlsq_slice_route_2,vlsq_slice,signoff partial (17 layout and timing checks),0.0740,0.000,0.0092,0,0,2611,52c5158
vlsq_route_2,vlsq,place,0.0483,0.000,0.0184,,,6849,52c5158
vlsq_route_2,vlsq,groute,0.0691,0.000,0.0112,87,,,52c5158
vlsq_route_2,vlsq,final,0.0870,0.000,0.0106,87,0,,52c5158
vlsq_slice_signoff_4,vlsq_slice,signoff PASS,0.0740,0.000,0.0092,0,0,2611,87316b8
vlsq_eco_trial_2,vlsq,eco trial (identity pins),-0.0052,-0.020,0.0106,,0,,52c5158
vlsq_eco_trial_2,vlsq,eco trial (three repeaters at slice 2; dropped),-0.0229,-0.101,0.0106,,0,,52c5158
vlsq_signoff_2,vlsq,signoff FAIL (stale pending rows only),0.0903,0.000,0.0108,,0,7569,dacaa82
vlsq_signoff_3,vlsq,signoff PASS,0.0903,0.000,0.0108,,0,7569,899f92f
vlsq_route_3,vlsq_slice,final (flow),0.0506,0.000,0.0092,0,0,2989,1b6b152
vlsq_route_3,vlsq,final (flow; no hold cells on the L1 request ports),0.0649,0.000,0.0047,0,0,55448,1b6b152
vlsq_slice_signoff_5,vlsq_slice,signoff PASS,0.0623,0.000,0.0082,0,0,2623,01e6646
vlsq_signoff_4,vlsq,signoff FAIL (crossings in the shift mode; stopped after DRC),0.0746,0.000,0.0062,,0,,c9a77ca
vlsq_slice_eco_signoff_1,vlsq_slice_eco,signoff PASS,0.0623,0.000,0.0076,0,0,2623,f30dd64
vlsq_eco_signoff_1,vlsq_eco,signoff PASS,0.0192,0.000,0.0062,,0,7685,59dcc7a
vlsq_release_1,vlsq_slice,signoff PASS (release; clean make signoff),0.0623,0.000,0.0082,0,0,2623,444aa8c
vlsq_release_1,vlsq,signoff PASS (release; clean make signoff),0.0746,0.000,0.0062,,0,7346,444aa8c
vlsq_release_1,vlsq_slice_eco,signoff PASS (release; clean make signoff),0.0623,0.000,0.0076,0,0,2623,444aa8c
vlsq_release_1,vlsq_eco,signoff PASS (release; clean make signoff),0.0192,0.000,0.0062,,0,7685,444aa8c
vlsq_train_1,vlsq_train,final (functional ECO of 1.1),0.0649,0.000,0.0047,,0,,cd38973
vlsq_train_1,vlsq_eco_train,final (functional ECO of 1.1),0.0568,0.000,0.0047,,0,,cd38973
vlsq_train_signoff_1,vlsq_train,signoff PASS (whole run with --record),0.0743,0.000,0.0062,,0,7347,3d99488
vlsq_train_signoff_1,vlsq_eco_train,signoff PASS (whole run with --record),0.0192,0.000,0.0062,,0,7686,300034d
vlsq_train_hold_trial_1,vlsq_train,hold repair trial (margin 40 ps; sign-off partial),0.0743,0.000,0.0062,,0,,802e8f0
vlsq_release_2,vlsq_slice,signoff PASS (release; clean make signoff-1.1),0.0623,0.000,0.0082,,0,2623,250996b
vlsq_release_2,vlsq_train,signoff PASS (release; clean make signoff-1.1),0.0743,0.000,0.0062,,0,7347,250996b
vlsq_release_2,vlsq_slice_eco,signoff PASS (release; clean make signoff-1.1),0.0623,0.000,0.0076,,0,2623,250996b
vlsq_release_2,vlsq_eco_train,signoff PASS (release; clean make signoff-1.1),0.0192,0.000,0.0062,,0,7686,250996b
vlsq_release_2,vlsq_eco,signoff PASS (release; make signoff-eco in the 1.1 release clone),0.0192,0.000,0.0062,,0,7685,250996b
vlsq_release_3,vlsq_slice,signoff PASS (release; clean make signoff at 250996b; empty HOME),0.0623,0.000,0.0082,,0,2623,250996b
vlsq_release_3,vlsq,signoff PASS (release; clean make signoff at 250996b; empty HOME),0.0746,0.000,0.0062,,0,7346,250996b
vlsq_release_3,vlsq_slice_eco,signoff PASS (release; clean make signoff at 250996b; empty HOME),0.0623,0.000,0.0076,,0,2623,250996b
vlsq_release_3,vlsq_eco,signoff PASS (release; clean make signoff at 250996b; empty HOME),0.0192,0.000,0.0062,,0,7685,250996b
vlsq_release_4,vlsq_eco,signoff slack FAIL (--only slack; three credit repeaters on the new base),-0.0190,-0.019,0.0074,,,,9b8ae77
vlsq_release_4,vlsq_eco,signoff slack PASS (--only slack; credit repeaters 6 and 5),0.0144,0.000,0.0074,,,,e329002
vlsq_release_4,vlsq_slice,signoff PASS (release; working build; mended RTL),0.0623,0.000,0.0082,,0,2623,5b92076
vlsq_release_4,vlsq_slice_eco,signoff PASS (release; working build; mended RTL),0.0623,0.000,0.0076,,0,2623,5b92076
vlsq_release_4,vlsq,signoff PASS (release; working build; mended RTL),0.0816,0.000,0.0074,,0,7332,5b92076
vlsq_release_4,vlsq_eco,signoff PASS (release; working build; mended RTL),0.0144,0.000,0.0074,,0,7671,5b92076
vlsq_release_4,vlsq_train,signoff FAIL (release; faults: stale crossing fault patch),0.0816,0.000,0.0074,,0,7334,5b92076
vlsq_release_4,vlsq_eco_train,signoff PASS (release; working build; mended RTL),0.0144,0.000,0.0074,,0,7673,5b92076
vlsq_release_4,vlsq_train,signoff PASS (release; working build; mended RTL; fault patch renewed),0.0816,0.000,0.0074,,0,7334,be7e027
vlsq_release_5,vlsq_slice,signoff PASS (release; clean checkout),0.0623,0.000,0.0082,,0,,1b658e4
vlsq_release_5,vlsq,signoff PASS (release; clean checkout),0.0778,0.000,0.0084,,0,,1b658e4
vlsq_release_5,vlsq_slice_eco,signoff PASS (release; clean checkout),0.0623,0.000,0.0076,,0,,1b658e4
vlsq_release_5,vlsq_eco,signoff PASS (release; clean checkout),0.0370,0.000,0.0084,,0,,1b658e4
vlsq_release_6,vlsq_slice,signoff PASS (release; clean checkout),0.0623,0.000,0.0082,,0,,5857864
vlsq_release_6,vlsq,signoff PASS (release; clean checkout),0.0778,0.000,0.0084,,0,,5857864
vlsq_release_6,vlsq_slice_eco,signoff PASS (release; clean checkout),0.0623,0.000,0.0076,,0,,5857864
vlsq_release_6,vlsq_eco,signoff PASS (release; clean checkout),0.0370,0.000,0.0084,,0,,5857864
