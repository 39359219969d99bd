# SPARE CELLS
# Sourced by global placement before the chains are stitched. Each group goes on a grid point of
# the standard-cell rows, and extra groups go beside the control units' registers. The cells are
# put at their group's point and legalized with the rest by the placement stage, which then fixes
# them.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc spare_row_at {x y margin} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] + $margin && $x <= [$box xMax] - $margin} {
      return $row
    }
  }
  return ""
}

# GROUP POINTS
# A point off the rows moves to the nearest row point within half a pitch, searched in steps of
# a tenth of the pitch.
set pitch [expr {round($spare_pitch * $dbu)}]
set margin [expr {round($spare_group_width * $dbu)}]
set core [$block getCoreArea]
set points {}
proc spare_nearest_row_point {x y reach margin} {
  set step [expr {max(1, $reach / 5)}]
  set best ""
  set best_distance [expr {2 * $reach + 1}]
  for {set dx -$reach} {$dx <= $reach} {incr dx $step} {
    for {set dy -$reach} {$dy <= $reach} {incr dy $step} {
      set distance [expr {abs($dx) + abs($dy)}]
      if {$distance >= $best_distance} continue
      if {[spare_row_at [expr {$x + $dx}] [expr {$y + $dy}] $margin] ne ""} {
        set best [list [expr {$x + $dx}] [expr {$y + $dy}]]
        set best_distance $distance
      }
    }
  }
  return $best
}

set grid_xs {}
set grid_ys {}
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  lappend grid_ys $y
}
for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
  lappend grid_xs $x
}
foreach y $grid_ys {
  foreach x $grid_xs {
    set point [spare_nearest_row_point $x $y [expr {$pitch / 2}] $margin]
    if {$point ne ""} {
      lappend points [concat $point grid]
    }
  }
}

# EDGE POINTS
# Where the last grid row (or column) stands more than half a pitch inside the core's top (or
# right) edge, the band beyond it lies farther than half a pitch from any grid point. A row (or
# column) of points half a pitch inside that edge is added, each moved to a row like a grid
# point, and a point that lands within half a pitch (Manhattan) of another point is dropped.
set edge_xs {}
set edge_ys {}
set top_y [expr {[$core yMax] - $pitch / 2}]
set right_x [expr {[$core xMax] - $pitch / 2}]
if {[$core yMax] - [lindex $grid_ys end] > $pitch / 2} {
  lappend edge_ys $top_y
}
if {[$core xMax] - [lindex $grid_xs end] > $pitch / 2} {
  lappend edge_xs $right_x
}
foreach y [concat $grid_ys $edge_ys] {
  foreach x [concat $grid_xs $edge_xs] {
    if {$y ni $edge_ys && $x ni $edge_xs} continue
    set point [spare_nearest_row_point $x $y [expr {$pitch / 2}] $margin]
    if {$point eq ""} continue
    lassign $point point_x point_y
    set alone 1
    foreach other $points {
      lassign $other other_x other_y
      if {abs($point_x - $other_x) + abs($point_y - $other_y) < $pitch / 2} {
        set alone 0
        break
      }
    }
    if {$alone} {
      lappend points [concat $point grid]
    }
  }
}
set grid_groups [llength $points]

# Control groups surround the centroid of each control unit's registers.
set offset [expr {round($spare_control_offset * $dbu)}]
foreach {unit pattern} $spare_control_units {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    if {![string match $pattern [string map {\\ {}} [$inst getName]]]} continue
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {$count == 0} {
    error "spare control unit $unit: pattern $pattern matches no register"
  }
  set center_x [expr {$sum_x / $count}]
  set center_y [expr {$sum_y / $count}]
  foreach {dx dy} [lrange {-1 0 1 0 0 1 0 -1} 0 [expr {2 * $spare_control_groups - 1}]] {
    # A centroid can fall over a macro, so the search widens up to two pitches.
    set point ""
    foreach reach [list [expr {$pitch / 2}] $pitch [expr {2 * $pitch}]] {
      set point [spare_nearest_row_point [expr {$center_x + $dx * $offset}] [expr {$center_y + $dy * $offset}] $reach $margin]
      if {$point ne ""} break
    }
    if {$point eq ""} {
      error "spare control unit $unit: no row near [expr {$center_x / $dbu}] [expr {$center_y / $dbu}]"
    }
    lappend points [concat $point $unit]
  }
}

# GROUP CELLS
# Logic inputs and flop data pins are tied low, flop resets high, by tie cells of the group that
# drive at most tie_fanout pins each. The flops hang on the core_clk port's net, so that the tree
# clocks them like any register and the chains take them in.
set clock_net [[$block findBTerm core_clk] getNet]
set tie_lo [$db findMaster sg13g2_tielo]
set tie_hi [$db findMaster sg13g2_tiehi]
set spare_count 0
set group 0
foreach point $points {
  lassign $point x y kind
  set cells {}
  dict for {master count} $spare_logic {
    for {set index 0} {$index < $count} {incr index} {
      lappend cells $master
    }
  }
  set flops [expr {$kind eq "grid" ? $spare_grid_flops : $spare_control_flops}]
  if {$kind ne "grid"} {
    dict for {master count} $spare_control_logic {
      for {set index 0} {$index < $count} {incr index} {
        lappend cells $master
      }
    }
  }
  for {set index 0} {$index < $flops} {incr index} {
    lappend cells $spare_flop
  }

  set low_pins {}
  set high_pins {}
  set insts {}
  set cell_x $x
  foreach master_name $cells {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master spare_${group}_[llength $insts]]
    lappend insts $inst
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
      switch [$mterm getName] {
        CLK     { $iterm connect $clock_net }
        RESET_B { lappend high_pins $iterm }
        SCD - SCE {}
        default { lappend low_pins $iterm }
      }
    }
    # A flop whose output has no net of its own would join the tied scan_out net if a chain ended
    # on it, and drive that net against the tie cell.
    if {[$master isSequential]} {
      [$inst findITerm Q] connect [odb::dbNet_create $block [$inst getName]_q]
    }
    $inst setLocation $cell_x $y
    $inst setPlacementStatus PLACED
    incr cell_x [$master getWidth]
  }

  foreach {master port pins} [list $tie_lo L_LO $low_pins $tie_hi L_HI $high_pins] {
    for {set first 0} {$first < [llength $pins]} {incr first $tie_fanout} {
      set tie [odb::dbInst_create $block $master spare_${group}_[llength $insts]]
      lappend insts $tie
      set net [odb::dbNet_create $block spare_${group}_tie_[expr {[llength $insts] - 1}]]
      [$tie findITerm $port] connect $net
      foreach iterm [lrange $pins $first [expr {$first + $tie_fanout - 1}]] {
        $iterm connect $net
      }
      $net setDoNotTouch 1
      $tie setLocation $cell_x $y
      $tie setPlacementStatus PLACED
      incr cell_x [$master getWidth]
    }
  }
  incr spare_count [llength $insts]
  puts [format "spare group %d (%s) at %.1f %.1f: %d cells" $group $kind [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [llength $insts]]
  incr group
}

# The supply pins are joined before the gates become dont_touch, because global_connect skips a
# dont_touch cell.
global_connect
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
  }
}

# The count is kept in the database, so that every later stage can check that none was lost.
odb::dbIntProperty_create $block spare_cells $spare_count
puts "spare groups: $grid_groups on the grid, [expr {$group - $grid_groups}] beside control units, $spare_count cells"
