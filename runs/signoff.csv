name,figure,value
mre,bench_copies_per_kcycle,1000
mre,bench_first_copy_cycles,9
mre,cell_area_um2,6495.86
mre,core_area_um2,33250.8
mre,die_area_um2,34088.1
mre,excepted_endpoints,6504
mre,exceptions,12
mre,hold_slack_ns,-0.008798
mre,max_delays_ns,1
mre,period_ns,1
mre,power_mw,102.432
mre,setup_slack_ns,-0.039464
mre,synth_cells,33467
mre,timed_endpoints,34846
mre,wire_length_um,554484
