name,figure,value
vlsq_slice,bench_checks_per_cycle,8
vlsq_slice,cell_area_um2,2523.89
vlsq_slice,core_area_um2,5617.38
vlsq_slice,die_area_um2,5912.25
vlsq_slice,excepted_endpoints,0
vlsq_slice,exceptions,2
vlsq_slice,hold_slack_ns,0.009606
vlsq_slice,period_ns,1.176
vlsq_slice,power_mw,13.5394
vlsq_slice,setup_slack_ns,0.06677
vlsq_slice,synth_cells,11648
vlsq_slice,timed_endpoints,15844
vlsq_slice,wire_length_um,81901
