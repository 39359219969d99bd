set checkpoint cts.odb
set ::clock_tree_built 1
source flow/scripts/open.tcl
source flow/scripts/held_nets.tcl
set_dont_use $repair_dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ROUTING LAYERS
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
set_global_routing_layer_adjustment Metal2 $route_adjust_metal2
set_global_routing_layer_adjustment Metal3 $route_adjust_metal3
set_global_routing_layer_adjustment Metal4-$max_route_layer $route_adjust_upper

# SRAM ANTENNA DIODES
source flow/scripts/macro_diodes.tcl
add_macro_diodes 1

# SRAM AREAS
# The SRAMs' obstructions on Metal2 to Metal4 leave gaps between their pins and supply straps.
# Global routing counts them as tracks and drops a net that crosses a macro on TopMetal1 or Metal5
# to the lower layers in a gcell inside the macro's edge, where detailed routing cannot finish it
# (copy 1's top edge lies 0.02 um below a gcell boundary). Metal2 to Metal4 are therefore blocked
# over every macro for this stage's routing, one gcell (7.2 um) beyond its three edges without
# pins and one gcell short of its pin edge, so that pin access stays open. The blockages are
# removed before the database is written.
set sram_blockages {}
set bloat [expr {round(8.0 * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set y_shift [expr {[macro_pins_low $inst] ? $bloat : -$bloat}]
  foreach layer {Metal2 Metal3 Metal4} {
    lappend sram_blockages [odb::dbObstruction_create $block [[$block getTech] findLayer $layer] \
                              [expr {[$box xMin] - $bloat}] [expr {[$box yMin] + $y_shift}] \
                              [expr {[$box xMax] + $bloat}] [expr {[$box yMax] + $y_shift}]]
  }
}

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

# CLOCK NETS AND SRAM INPUTS
# The tree builder places its buffers without knowing the routes, so a tree net whose route runs
# around a macro can break the clock slew limit at its far sinks. Such a net gets a buffer at the
# centre of its sinks. In the same way, repair before routing buffers an SRAM input near its
# driver while the route to the pin runs round the macro, so a pin still slow here gets a buffer
# beside it. All are found first and edited after, because timing is stale once the first net is
# split. The nets are then routed again from the start.
set split_nets [slow_clock_nets $clock_split_slew]
set slow_pins [slow_macro_inputs $route_sram_pin_slew]

set split_index 0
foreach entry $split_nets {
  lassign $entry net worst sinks
  if {$sinks < 2} continue
  set loads [clock_net_loads $net]
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  incr split_index
  insert_net_buffer $net $loads $sram_clock_buffer clock_split_$split_index \
    [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
  puts [format "clock_split_%d: %s, %d sinks, %.3f ns" $split_index [$net getName] $sinks $worst]
}
set pin_buffers [buffer_macro_inputs $slow_pins $sram_pin_buffer sram_input_buffer]
global_connect
detailed_placement

# The placement estimate clears the nets that the edits marked, which a new global route alone
# does not (EST-0104 in the first resizer command after it).
if {$split_index || $pin_buffers} {
  estimate_parasitics -placement
  global_route -congestion_report_file $out/grt_congestion_clock.rpt -congestion_iterations 100 \
    -allow_congestion -verbose
  estimate_parasitics -global_routing
}

# ARRIVAL BALANCING
# The routes run round the macros and add most to the long nets of the ungated tree, so the
# arrivals are balanced again on the global-route estimate, with an incremental route each round.
# The placement estimate in between clears the nets that the edits marked, as above. The latest
# branch is first made faster where it carries delay buffers, so that balancing aims lower.
set route_edit_begin {global_route -start_incremental}
set route_edit_end {detailed_placement; estimate_parasitics -placement; global_route -end_incremental; estimate_parasitics -global_routing}
foreach clock {core_clk fabric_clk} {
  set removed [shorten_late_branches $clock $clock_padding_distance \
                 $route_shorten_rounds $route_edit_begin $route_edit_end]
  puts "$clock: $removed delay buffers removed"
  set delayed [balance_clock_arrivals $clock $route_balance_window $clock_balance_buffer \
                 $route_balance_rounds route_balance_[string map {_clk ""} $clock] \
                 $route_edit_begin $route_edit_end]
  puts "$clock: $delayed balancing buffers"
}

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
set port_nets [hold_nets [input_port_nets]]
repair_timing -hold -hold_margin $hold_margin
release_nets $port_nets
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/grt_congestion_timing.rpt

# ANTENNAS
# SRAM pins and gates that repair took away from their diodes (macro_diodes.tcl)
global_route -start_incremental
add_macro_diodes 2
global_route -end_incremental -congestion_report_file $out/grt_congestion_diodes.rpt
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
foreach blockage $sram_blockages {
  odb::dbObstruction_destroy $blockage
}
write_db $out/grt.odb
write_guides $out/route.guide
if {$overflow} {
  error "global route overflow"
}
