set checkpoint placed.odb
source flow/scripts/open.tcl

# ROUTING LAYERS
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$max_route_layer 0.15

# GLOBAL ROUTE
# The route is judged before the clock tree, so that congestion at the macro channels shows up
# while the floorplan can still change. Overflow is reported, not repaired here.
global_route -congestion_report_file $out/global_route_congestion.rpt -allow_congestion -verbose

# TIMING ON ROUTED ESTIMATES
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $out/global_route.odb
