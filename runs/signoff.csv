name,figure,value
tenc,bench_bools_per_cycle,3.043
tenc,bench_bools_per_cycle_two_partitions,1.807
tenc,bench_search_cycles,1068
tenc,bench_search_lanes,1
tenc,cell_area_um2,1.06536e+06
tenc,core_area_um2,3.28392e+06
tenc,die_area_um2,3.36833e+06
tenc,excepted_endpoints,430
tenc,exceptions,8
tenc,hold_slack_ns,0.083961
tenc,max_delays_ns,8
tenc,period_ns,8.695
tenc,power_mw,43.62
tenc,search_fill_cycles,12
tenc,setup_slack_ns,0.383861
tenc,synth_cells,40103
tenc,timed_endpoints,41535
tenc,wire_length_um,3.9265e+06
tenc_pr,bench_bools_per_cycle,3.043
tenc_pr,bench_bools_per_cycle_two_partitions,1.807
tenc_pr,bench_search_cycles,1068
tenc_pr,bench_search_lanes,1
tenc_pr,cell_area_um2,1.14269e+06
tenc_pr,core_area_um2,3.28392e+06
tenc_pr,die_area_um2,3.36833e+06
tenc_pr,excepted_endpoints,432
tenc_pr,exceptions,8
tenc_pr,hold_slack_ns,0.043774
tenc_pr,max_delays_ns,8
tenc_pr,period_ns,8.695
tenc_pr,power_mw,45.379
tenc_pr,search_fill_cycles,12
tenc_pr,setup_slack_ns,0.217007
tenc_pr,synth_cells,42044
tenc_pr,timed_endpoints,45650
tenc_pr,utilization_outside_macros_pct,56.6581
tenc_pr,wire_length_um,4.17236e+06
