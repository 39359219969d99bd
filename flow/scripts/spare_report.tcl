set checkpoint final.odb
set ::clock_tree_built 1
source flow/scripts/open.tcl
if {[info exists ::env(SPARE_CASE)]} {
  source $::env(SPARE_CASE)
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set status 0
proc result {passed text} {
  global status
  puts "[expr {$passed ? "PASS" : "FAIL"}] $text"
  if {!$passed} {
    set status 1
  }
}

# COUNT
if {[catch {check_spares} message]} {
  result 0 $message
} else {
  result 1 "spare count as placed"
}

# GROUPS
# A group counts for the reach only while every one of its gates and flops is free.
set cell_area 0
set spare_area 0
set macro_area 0
array set group_x {}
array set group_y {}
array set group_cells {}
array set group_used {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[lsearch -exact $filler_cells [$master getName]] >= 0} continue
  set cell_area [expr {$cell_area + $area}]
  if {![regexp {^spare_([0-9]+)_} [$inst getName] -> group]} continue
  set spare_area [expr {$spare_area + $area}]
  lassign [$inst getLocation] x y
  lappend group_x($group) $x
  lappend group_y($group) $y
  incr group_cells($group)
  set group_used($group) [expr {([info exists group_used($group)] && $group_used($group)) || [spare_in_use $inst]}]
}
set free_groups {}
set used_groups 0
foreach group [lsort -integer [array names group_cells]] {
  if {$group_used($group)} {
    incr used_groups
    continue
  }
  set xs [lsort -integer $group_x($group)]
  set ys [lsort -integer $group_y($group)]
  lappend free_groups [list [expr {([lindex $xs 0] + [lindex $xs end]) / 2}] [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set free_area [expr {$core_area - $macro_area}]
puts [format "spare groups %d, %d with a cell in use" [array size group_cells] $used_groups]
puts [format "spare area %.0f um2, %.2f%% of the standard-cell area %.0f um2" $spare_area [expr {100 * $spare_area / $cell_area}] $cell_area]
puts [format "utilization %.2f%% with the spares, %.2f%% without" [expr {100 * $cell_area / $free_area}] [expr {100 * ($cell_area - $spare_area) / $free_area}]]

# REACH
# Manhattan distance from each cell's origin to the middle of the nearest free group.
set worst 0
set worst_cell ""
set sum 0
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match spare_* [$inst getName]]} continue
  if {[lsearch -exact $filler_cells [$master getName]] >= 0} continue
  lassign [$inst getLocation] x y
  set nearest ""
  foreach point $free_groups {
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest eq ""} {
    set worst inf
    break
  }
  set sum [expr {$sum + $nearest}]
  incr count
  if {$nearest > $worst} {
    set worst $nearest
    set worst_cell [$inst getName]
  }
}
if {$worst eq "inf"} {
  result 0 "no free spare group left"
} else {
  puts [format "reach: mean %.1f um, worst %.1f um at %s" [expr {$sum / $count / $dbu}] [expr {$worst / $dbu}] $worst_cell]
  result [expr {$worst / $dbu <= $spare_reach}] [format "every cell has a free group within %.0f um" $spare_reach]
}
exit $status
