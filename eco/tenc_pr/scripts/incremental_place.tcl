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
# The chains are stitched again by placement, with the base's settings and its two corrections:
# the fabric_clk chain goes to scan_in[7] and scan_out[7], and no chain ends on a synchronizer's
# first stage.
set core_flops [llength [all_registers -clock [get_clocks core_clk] -cells]]
set chain_length [expr {($core_flops + $core_chains - 1) / $core_chains}]
set_dft_config -max_chains $scan_chains -max_length $chain_length -clock_mixing no_mix \
  -scan_enable_name_pattern scan_en \
  -scan_in_name_pattern {scan_in[{}]} \
  -scan_out_name_pattern {scan_out[{}]}
report_dft_config
execute_dft_plan

proc scan_load {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc trace_chain {index} {
  set block [ord::get_db_block]
  set flops {}
  set inst [scan_load [[$block findBTerm "scan_in\[$index\]"] getNet]]
  while {$inst ne ""} {
    lappend flops $inst
    set inst [scan_load [[$inst findITerm Q] getNet]]
  }
  return $flops
}

proc swap_ports {first second} {
  set block [ord::get_db_block]
  foreach side {scan_in scan_out} {
    set port_a [$block findBTerm "$side\[$first\]"]
    set port_b [$block findBTerm "$side\[$second\]"]
    set net_a [$port_a getNet]
    set net_b [$port_b getNet]
    $port_a disconnect
    $port_b disconnect
    $port_a connect $net_b
    $port_b connect $net_a
    if {[$net_a getName] eq [$port_a getName] && [$net_b getName] eq [$port_b getName]} {
      $net_a rename "${side}_swap"
      $net_b rename [$port_a getName]
      $net_a rename [$port_b getName]
    }
  }
}

set fabric_flops {}
foreach cell [all_registers -clock [get_clocks fabric_clk] -cells] {
  dict set fabric_flops [get_full_name $cell] 1
}
set last_chain [expr {$scan_chains - 1}]
for {set index 0} {$index < $last_chain} {incr index} {
  set first [lindex [trace_chain $index] 0]
  if {[dict exists $fabric_flops [string map {\\ {}} [$first getName]]]} {
    swap_ports $index $last_chain
    puts "fabric_clk chain moved from $index to $last_chain"
    break
  }
}

for {set index 0} {$index < $scan_chains} {incr index} {
  set flops [trace_chain $index]
  set last [lindex $flops end]
  if {![string match *first_stage* [$last getName]]} continue
  set position [llength $flops]
  while {[incr position -1] > 0 && [string match *first_stage* [[lindex $flops $position] getName]]} {}
  set moved [lindex $flops $position]
  set next [lindex $flops [expr {$position + 1}]]
  set scan_in_net [[$moved findITerm SCD] getNet]
  set scan_out_port [$block findBTerm "scan_out\[$index\]"]
  [$moved findITerm SCD] disconnect
  [$next findITerm SCD] disconnect
  [$next findITerm SCD] connect $scan_in_net
  [$moved findITerm SCD] connect [[$last findITerm Q] getNet]
  $scan_out_port disconnect
  $scan_out_port connect [[$moved findITerm Q] getNet]
  puts "chain $index: [$moved getName] moved behind [$last getName]"
}
sta::redirect_file_begin $out/scan_chains.txt
report_dft_plan -verbose
sta::redirect_file_end

write_db $out/global_place.odb
