set checkpoint routed.odb
set ::clock_tree_built 1
source flow/scripts/open.tcl
set_dont_use $repair_dont_use
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
set_global_routing_layer_adjustment Metal2 $route_adjust_metal2
set_global_routing_layer_adjustment Metal3 $route_adjust_metal3
set_global_routing_layer_adjustment Metal4-$max_route_layer $route_adjust_upper
set block [ord::get_db_block]
if {![grt::have_routes]} {
  error "routed.odb holds no global route guides"
}

# EXTRACTION
# The kit's extraction rules are nominal, so the corners differ only in the SPEF's capacitance unit,
# by the factors that sign-off applies.
proc extract_corners {name} {
  global out
  foreach layer {Cont Via1 Via2 Via3 Via4 TopVia1 TopVia2} ohms {22.0 20.0 20.0 20.0 20.0 4.0 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  write_spef $out/$name.spef
  foreach corner {slow fast} factor {1.12 0.88} {
    exec sed "s/^\\*C_UNIT .*/*C_UNIT $factor PF/" $out/$name.spef > $out/${name}_$corner.spef
    read_spef -corner $corner $out/${name}_$corner.spef
  }
}

proc report_round {label} {
  puts $label
  report_worst_slack -max -digits 3
  report_tns -digits 3
  foreach corner {slow fast} {
    set worst [lindex [find_timing_paths -path_delay min -corner $corner -sort_by_slack] 0]
    puts [format "worst hold slack %s %.3f" $corner [sta::time_sta_ui [$worst slack]]]
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

extract_corners eco_before
report_round "routed, extracted"
report_checks -path_delay max -corner slow -digits 3 -group_path_count 5 > $out/eco_setup_before.txt

# REPAIR
set before_cells {}
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $eco_setup_margin -sequence "sizeup,swap,buffer" -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin -skip_buffer_removal
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name] || [dict get $before_cells $name] ne [[$inst getMaster] getName]} {
    dict set changed $name 1
  }
}
puts "cells added or resized: [dict size $changed]"

# LEGALIZATION
# Cells that the repair left alone are locked, so only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental -congestion_report_file $out/eco_congestion.rpt
global_connect

# WIRES
# Every signal wire is routed again from the guides. Read back from the database, the router's
# own wires lose their min-area patches and the jogs to off-grid pins, and an incremental route
# over them started with 421,571 violations on the first trial.
set torn 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr torn
}
puts "nets to route again: $torn"

# DETAILED ROUTE
set route_options [list -output_drc $out/eco_violations.rpt -output_maze $out/eco_maze.log \
                     -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_options
for {set round 0} {$round < $antenna_rounds && [check_antennas]} {incr round} {
  repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_ratio_margin
  detailed_route {*}$route_options
}
check_antennas -report_file $out/eco_antennas.rpt

# RESULT
extract_corners eco_after
report_round "after the ECO, extracted"
report_checks -path_delay max -corner slow -digits 3 -group_path_count 5 > $out/eco_setup_after.txt

write_db $out/eco.odb
