name,figure,value
tenc,bench_bools_per_cycle,2.96
tenc,bench_bools_per_cycle_two_partitions,1.807
tenc,bench_search_cycles,1068
tenc,bench_search_lanes,1
tenc,cell_area_um2,1.04763e+06
tenc,core_area_um2,3.28392e+06
tenc,die_area_um2,3.36833e+06
tenc,excepted_endpoints,428
tenc,exceptions,8
tenc,hold_slack_ns,0.058676
tenc,max_delays_ns,8
tenc,period_ns,8.695
tenc,power_mw,50.9798
tenc,search_fill_cycles,12
tenc,setup_slack_ns,0.146884
tenc,synth_cells,41024
tenc,timed_endpoints,41274
tenc,wire_length_um,3.96369e+06
