name,figure,value
rsch_slice,bench_admit_per_kcycle,1000
rsch_slice,bench_complete_per_kcycle,1000
rsch_slice,bench_release_latency_cycles,11
rsch_slice,bench_release_per_kcycle,1000
rsch_slice,cell_area_um2,3153
rsch_slice,core_area_um2,7221.36
rsch_slice,die_area_um2,7599.57
rsch_slice,excepted_endpoints,1112
rsch_slice,exceptions,8
rsch_slice,hold_slack_ns,0.005544
rsch_slice,max_delays_ns,1.25
rsch_slice,period_ns,1.25
rsch_slice,power_mw,10.0514
rsch_slice,setup_slack_ns,0.022386
rsch_slice,synth_cells,17492
rsch_slice,timed_endpoints,17746
rsch_slice,wire_length_um,132457
rsch_top,bench_admit_per_kcycle,1000
rsch_top,bench_complete_per_kcycle,1000
rsch_top,bench_release_latency_cycles,11
rsch_top,bench_release_per_kcycle,1000
rsch_top,cell_area_um2,4110.38
rsch_top,core_area_um2,46264.1
rsch_top,die_area_um2,47239.2
rsch_top,excepted_endpoints,1668
rsch_top,exceptions,8
rsch_top,hold_slack_ns,0.008097
rsch_top,max_delays_ns,1.25
rsch_top,period_ns,1.25
rsch_top,power_mw,55.049
rsch_top,setup_slack_ns,0.123123
rsch_top,synth_cells,24059
rsch_top,timed_endpoints,26348
rsch_top,wire_length_um,242918
rsch_top_eco1,bench_admit_per_kcycle,1000
rsch_top_eco1,bench_complete_per_kcycle,1000
rsch_top_eco1,bench_release_latency_cycles,11
rsch_top_eco1,bench_release_per_kcycle,1000
rsch_top_eco1,cell_area_um2,4110.38
rsch_top_eco1,core_area_um2,46264.1
rsch_top_eco1,die_area_um2,47239.2
rsch_top_eco1,excepted_endpoints,1670
rsch_top_eco1,exceptions,8
rsch_top_eco1,hold_slack_ns,0.008097
rsch_top_eco1,max_delays_ns,1.25
rsch_top_eco1,period_ns,1.25
rsch_top_eco1,power_mw,55.0498
rsch_top_eco1,setup_slack_ns,0.123239
rsch_top_eco1,synth_cells,24054
rsch_top_eco1,timed_endpoints,26350
rsch_top_eco1,wire_length_um,243186
