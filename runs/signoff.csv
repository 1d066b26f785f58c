name,figure,value
mre,bench_copies_per_kcycle,1000
mre,bench_first_copy_cycles,9
mre,bench_single_node_rate_pct,100
mre,bench_table_wait_max_ns,50
mre,cell_area_um2,6848.28
mre,core_area_um2,33250.8
mre,die_area_um2,34088.1
mre,excepted_endpoints,6592
mre,exceptions,12
mre,hold_slack_ns,0.004948
mre,max_delays_ns,1
mre,period_ns,1
mre,power_mw,102.973
mre,setup_slack_ns,0.015798
mre,synth_cells,34720
mre,timed_endpoints,34938
mre,wire_length_um,568999
