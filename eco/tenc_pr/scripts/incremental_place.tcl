set checkpoint import.odb
source flow/scripts/open.tcl
set block [ord::get_db_block]

# ROUTING LAYERS
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
set_global_routing_layer_adjustment Metal2 $route_adjust_metal2
set_global_routing_layer_adjustment Metal3 $route_adjust_metal3
set_global_routing_layer_adjustment Metal4-$max_route_layer $route_adjust_upper

# NEW CELLS
# The kept cells arrive LOCKED, which the placer takes as fixed, so a plain global placement moves
# only the new cells, at the base's density. With -incremental the placer ignores the density and
# spreads them evenly over the free sites (0.36 for the drop), which left -0.42 ns after repair.
set kept {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    lappend kept $inst
  }
}
puts "kept cells held in place: [llength $kept]"
global_placement -density $place_density -pad_left 1 -pad_right 1

# LEGALIZATION
# The new cells are legalized around the kept ones, which are then free again for the repairs of
# the placement stage.
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# SCAN CHAINS
# The chains are stitched again by placement, with the base's settings and its two corrections.
source flow/scripts/scan_chains.tcl

write_db $out/global_place.odb
