set checkpoint global_place.odb
source flow/scripts/open.tcl
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
estimate_parasitics -placement
report_worst_slack -max -digits 3

# REPAIR
buffer_ports -inputs -outputs
repair_design
repair_timing -setup -setup_margin $setup_margin -sequence "unbuffer,sizeup,swap,buffer"

# DETAILED PLACEMENT
set_placement_padding -global -left 0 -right 0
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $out/placed.odb
write_def $out/placed.def
write_verilog $out/placed.v
