name,figure,value
vlsq,bench_checks_per_cycle,8
vlsq,bench_id_reuse_cycles,2735
vlsq,cell_area_um2,7569.02
vlsq,core_area_um2,148724
vlsq,die_area_um2,150844
vlsq,excepted_endpoints,916
vlsq,exceptions,26
vlsq,hold_slack_ns,0.010829
vlsq,max_delays_ns,1.176
vlsq,period_ns,1.176
vlsq,power_mw,121.288
vlsq,setup_slack_ns,0.090348
vlsq,synth_cells,39108
vlsq,timed_endpoints,36280
vlsq,wire_length_um,572179
vlsq_slice,bench_checks_per_cycle,8
vlsq_slice,bench_id_reuse_cycles,2735
vlsq_slice,cell_area_um2,2610.56
vlsq_slice,core_area_um2,5682.7
vlsq_slice,die_area_um2,5979.43
vlsq_slice,excepted_endpoints,0
vlsq_slice,exceptions,1
vlsq_slice,hold_slack_ns,0.009207
vlsq_slice,period_ns,1.176
vlsq_slice,power_mw,13.6522
vlsq_slice,setup_slack_ns,0.073952
vlsq_slice,synth_cells,12342
vlsq_slice,timed_endpoints,20429
vlsq_slice,wire_length_um,87097.9
