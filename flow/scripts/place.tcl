set checkpoint global_place.odb
source flow/scripts/open.tcl
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer

# TIE CELLS
# Synthesis leaves one tie cell for each constant, which drives every tied pin of the block (flop
# resets, SRAM masks and test pins). Repair skips a constant net, so each net is split here into
# groups of at most tie_fanout loads, taken in location order, each with its own tie cell at the
# group's centre. One tie cell a load would add about 9,000 instances. The SRAM pins get smaller
# groups, because their slew limit (0.38 ns at the fast corner) is broken by a tie cell driving
# eight of them. A group ends at the end of its band and where the next load lies more than
# tie_group_span along the row from the group's first load, so that no tie net runs across the
# core, where its wire can break the kit's antenna rule at a flop's reset input.
set block [ord::get_db_block]
set db [ord::get_db]

set tie_count 0
set tie_band [expr {round($tie_band_um * [$block getDbUnitsPerMicron])}]
set tie_span [expr {round($tie_group_span * [$block getDbUnitsPerMicron])}]
foreach {tie_master tie_port} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
  set master [$db findMaster $tie_master]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tie_master || [$inst isDoNotTouch]} continue
    set net [[$inst findITerm $tie_port] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} continue
      lassign [[$iterm getInst] getLocation] x y
      set macro [[[$iterm getInst] getMaster] isBlock]
      if {$macro} {
        lassign [$iterm getAvgXY] found pin_x pin_y
        set x [expr {round($pin_x)}]
        set y [expr {round($pin_y)}]
      }
      lappend loads [list $macro [expr {$y / $tie_band}] $x $y $iterm]
    }
    set loads [lsort -integer -index 2 $loads]
    set loads [lsort -integer -index 1 $loads]
    foreach macro {0 1} fanout [list $tie_fanout $tie_macro_fanout] {
      set group_loads [lsearch -all -inline -index 0 -integer $loads $macro]
      set groups {}
      set group {}
      foreach load $group_loads {
        if {[llength $group] == $fanout || ([llength $group] &&
            ([lindex $load 1] != [lindex $group 0 1] || [lindex $load 2] - [lindex $group 0 2] > $tie_span))} {
          lappend groups $group
          set group {}
        }
        lappend group $load
      }
      if {[llength $group]} {
        lappend groups $group
      }
      foreach group $groups {
        set tie [odb::dbInst_create $block $master tie_$tie_count]
        set tie_net [odb::dbNet_create $block tie_net_$tie_count]
        [$tie findITerm $tie_port] connect $tie_net
        set sum_x 0
        set sum_y 0
        foreach load $group {
          set iterm [lindex $load 4]
          $iterm disconnect
          $iterm connect $tie_net
          incr sum_x [lindex $load 2]
          incr sum_y [lindex $load 3]
        }
        $tie setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $tie setPlacementStatus PLACED
        incr tie_count
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}
global_connect
puts "tie cells after grouping: $tie_count"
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

# The spare gates stay where they are from here on. The spare flops stay placed, because repair
# can size one up, and a fixed one would then overlap its neighbour.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]] && ![[$inst getMaster] isSequential]} {
    $inst setPlacementStatus FIRM
  }
}

write_db $out/placed.odb
write_def $out/placed.def
write_verilog $out/placed.v
