set checkpoint cts.odb
set ::clock_tree_built 1
source flow/scripts/open.tcl
set_dont_use $repair_dont_use

# ROUTING LAYERS
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
set_global_routing_layer_adjustment Metal2 $route_adjust_metal2
set_global_routing_layer_adjustment Metal3 $route_adjust_metal3
set_global_routing_layer_adjustment Metal4-$max_route_layer $route_adjust_upper

# GLOBAL ROUTE
# Congestion is allowed so that the database is written and can be judged. The stage still
# fails on any overflow, because detailed routing must never start from one.
pin_access
global_route -congestion_report_file $out/grt_congestion.rpt -congestion_iterations 100 \
  -allow_congestion -verbose
estimate_parasitics -global_routing
puts "global route"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

# REPAIR ON ROUTED ESTIMATES
# The margins cover the extracted wires, which carry more capacitance than the global-route
# estimate, and the diodes that antenna repair adds later. The SRAM bit-mask pins also need the
# slew margin, because their 0.6 ns limit is broken along the wire past a driver that meets it.
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/grt_congestion_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route_setup_margin -sequence "unbuffer,sizeup,swap,buffer"
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/grt_congestion_timing.rpt

# ANTENNAS
repair_antennas $antenna_diode -iterations 5 -ratio_margin $antenna_ratio_margin
check_placement -verbose
check_antennas -report_file $out/grt_antennas.rpt

# RESULT
estimate_parasitics -global_routing
puts "after repair"
report_worst_slack -max -digits 3
report_tns -digits 3
foreach corner {slow fast} {
  set worst [lindex [find_timing_paths -path_delay min -corner $corner -sort_by_slack] 0]
  puts [format "worst hold slack %s %.3f" $corner [sta::time_sta_ui [$worst slack]]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner slow -digits 3 -group_path_count 5 > $out/grt_setup_paths.txt

set overflow 0
foreach report [glob -nocomplain $out/grt_congestion*.rpt] {
  if {[file size $report] > 0} {
    incr overflow
    puts "overflow markers in [file tail $report]"
  }
}
write_db $out/grt.odb
write_guides $out/route.guide
if {$overflow} {
  error "global route overflow"
}
