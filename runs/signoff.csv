name,figure,value
rsch_slice,bench_admit_per_kcycle,1000
rsch_slice,bench_complete_per_kcycle,1000
rsch_slice,bench_release_latency_cycles,11
rsch_slice,bench_release_per_kcycle,1000
rsch_slice,cell_area_um2,3091.65
rsch_slice,core_area_um2,7221.36
rsch_slice,die_area_um2,7599.57
rsch_slice,excepted_endpoints,1112
rsch_slice,exceptions,8
rsch_slice,hold_slack_ns,0.002464
rsch_slice,max_delays_ns,1.25
rsch_slice,period_ns,1.25
rsch_slice,power_mw,26.6661
rsch_slice,setup_slack_ns,0.001696
rsch_slice,synth_cells,17492
rsch_slice,timed_endpoints,17650
rsch_slice,wire_length_um,132458
rsch_top,bench_admit_per_kcycle,1000
rsch_top,bench_complete_per_kcycle,1000
rsch_top,bench_release_latency_cycles,11
rsch_top,bench_release_per_kcycle,1000
rsch_top,cell_area_um2,5643.19
rsch_top,core_area_um2,48119.8
rsch_top,die_area_um2,49120
rsch_top,excepted_endpoints,1680
rsch_top,exceptions,8
rsch_top,hold_slack_ns,0.006793
rsch_top,max_delays_ns,1.25
rsch_top,period_ns,1.25
rsch_top,power_mw,124.145
rsch_top,setup_slack_ns,0.013709
rsch_top,synth_cells,33337
rsch_top,timed_endpoints,34654
rsch_top,wire_length_um,320976
