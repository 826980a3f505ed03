name,figure,value
vlsq,bench_checks_per_cycle,8
vlsq,bench_id_reuse_cycles,2735
vlsq,cell_area_um2,7472.25
vlsq,core_area_um2,148724
vlsq,die_area_um2,150844
vlsq,excepted_endpoints,920
vlsq,exceptions,29
vlsq,hold_slack_ns,0.008386
vlsq,max_delays_ns,1.176
vlsq,period_ns,1.176
vlsq,power_mw,120.91
vlsq,setup_slack_ns,0.077799
vlsq,synth_cells,38855
vlsq,timed_endpoints,44753
vlsq,wire_length_um,566031
vlsq_eco,bench_checks_per_cycle,8
vlsq_eco,bench_id_reuse_cycles,2735
vlsq_eco,cell_area_um2,7810.43
vlsq_eco,core_area_um2,148724
vlsq_eco,die_area_um2,150844
vlsq_eco,eco_changed_share,0.0260745
vlsq_eco,excepted_endpoints,920
vlsq_eco,exceptions,29
vlsq_eco,hold_slack_ns,0.008379
vlsq_eco,max_delays_ns,1.176
vlsq_eco,period_ns,1.176
vlsq_eco,power_mw,122.385
vlsq_eco,setup_slack_ns,0.03702
vlsq_eco,synth_cells,38855
vlsq_eco,timed_endpoints,44753
vlsq_eco,wire_length_um,780804
vlsq_eco_train,bench_checks_per_cycle,8
vlsq_eco_train,bench_id_reuse_cycles,2735
vlsq_eco_train,cell_area_um2,7672.77
vlsq_eco_train,core_area_um2,148724
vlsq_eco_train,die_area_um2,150844
vlsq_eco_train,eco_changed_share,0.000236327
vlsq_eco_train,excepted_endpoints,920
vlsq_eco_train,exceptions,25
vlsq_eco_train,hold_slack_ns,0.00738
vlsq_eco_train,max_delays_ns,1.176
vlsq_eco_train,period_ns,1.176
vlsq_eco_train,power_mw,121.961
vlsq_eco_train,release_cells_changed,0
vlsq_eco_train,setup_slack_ns,0.014423
vlsq_eco_train,synth_cells,39133
vlsq_eco_train,timed_endpoints,44753
vlsq_eco_train,wire_length_um,772595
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
vlsq_slice_eco,bench_checks_per_cycle,8
vlsq_slice_eco,bench_id_reuse_cycles,2735
vlsq_slice_eco,cell_area_um2,2623.42
vlsq_slice_eco,core_area_um2,5682.7
vlsq_slice_eco,die_area_um2,5979.43
vlsq_slice_eco,eco_changed_share,0.00805388
vlsq_slice_eco,excepted_endpoints,0
vlsq_slice_eco,exceptions,1
vlsq_slice_eco,hold_slack_ns,0.007622
vlsq_slice_eco,period_ns,1.176
vlsq_slice_eco,power_mw,13.6839
vlsq_slice_eco,setup_slack_ns,0.062329
vlsq_slice_eco,synth_cells,12342
vlsq_slice_eco,timed_endpoints,20429
vlsq_slice_eco,wire_length_um,87994.6
vlsq_train,bench_checks_per_cycle,8
vlsq_train,bench_id_reuse_cycles,2735
vlsq_train,cell_area_um2,7333.55
vlsq_train,core_area_um2,148724
vlsq_train,die_area_um2,150844
vlsq_train,excepted_endpoints,920
vlsq_train,exceptions,25
vlsq_train,hold_slack_ns,0.00738
vlsq_train,max_delays_ns,1.176
vlsq_train,period_ns,1.176
vlsq_train,power_mw,120.47
vlsq_train,release_cells_changed,0
vlsq_train,setup_slack_ns,0.081561
vlsq_train,synth_cells,39133
vlsq_train,timed_endpoints,44753
vlsq_train,wire_length_um,557870
