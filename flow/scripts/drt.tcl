set checkpoint grt.odb
set ::clock_tree_built 1
source flow/scripts/open.tcl
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
if {![grt::have_routes]} {
  error "grt.odb holds no global route"
}

# DETAILED ROUTE
set route_options [list -output_drc $out/drt_violations.rpt -output_maze $out/drt_maze.log \
                     -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_options

# ANTENNAS
# Wires that the router moved can break the rule again, so each round of diodes is routed again.
for {set round 0} {$round < $antenna_rounds && [check_antennas]} {incr round} {
  repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_ratio_margin
  detailed_route {*}$route_options
}
check_antennas -report_file $out/drt_antennas.rpt

write_db $out/routed.odb
