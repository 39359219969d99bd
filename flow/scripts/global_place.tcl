set checkpoint pdn.odb
source flow/scripts/open.tcl

# ROUTING LAYERS
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$max_route_layer 0.15

# GLOBAL PLACEMENT
set placer_options [list -density $place_density -pad_left 1 -pad_right 1]
if {$timing_driven} {
  lappend placer_options -timing_driven
}
global_placement {*}$placer_options

source flow/scripts/spares.tcl

source flow/scripts/scan_chains.tcl

write_db $out/global_place.odb
