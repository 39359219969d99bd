name,figure,value
tenc,bench_bools_per_cycle,3.043
tenc,bench_bools_per_cycle_two_partitions,1.807
tenc,bench_search_cycles,1068
tenc,bench_search_lanes,1
tenc,cell_area_um2,1.06158e+06
tenc,core_area_um2,3.28392e+06
tenc,die_area_um2,3.36833e+06
tenc,excepted_endpoints,434
tenc,exceptions,8
tenc,hold_slack_ns,0.067748
tenc,max_delays_ns,8
tenc,period_ns,8.695
tenc,power_mw,41.8413
tenc,search_fill_cycles,12
tenc,setup_slack_ns,0.369102
tenc,synth_cells,40103
tenc,timed_endpoints,41539
tenc,wire_length_um,3.83397e+06
tenc_pr,bench_bools_per_cycle,3.043
tenc_pr,bench_bools_per_cycle_two_partitions,1.807
tenc_pr,bench_search_cycles,1068
tenc_pr,bench_search_lanes,1
tenc_pr,cell_area_um2,1.14245e+06
tenc_pr,core_area_um2,3.28392e+06
tenc_pr,die_area_um2,3.36833e+06
tenc_pr,excepted_endpoints,442
tenc_pr,exceptions,8
tenc_pr,hold_slack_ns,0.096392
tenc_pr,max_delays_ns,8
tenc_pr,period_ns,8.695
tenc_pr,power_mw,44.3272
tenc_pr,search_fill_cycles,12
tenc_pr,setup_slack_ns,0.306891
tenc_pr,synth_cells,42044
tenc_pr,timed_endpoints,45657
tenc_pr,utilization_outside_macros_pct,56.6459
tenc_pr,wire_length_um,4.07964e+06
