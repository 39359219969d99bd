set out $::env(BUILD_DIR)

# DATABASES
read_db $out/placed.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(ECO_BASE_DIR)/placed.odb
set base_block [[$base_db getChip] getBlock]

proc cell_summary {block} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set free [expr {double([$core dx]) * [$core dy]}]
  set area 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
      set free [expr {$free - $size}]
    } else {
      set area [expr {$area + $size}]
      incr count
    }
  }
  return [list $count [expr {$area / $dbu / $dbu}] [expr {100.0 * $area / $free}]]
}

# KEPT CELLS
# A kept cell is in place when its origin and orientation are those of its base cell.
set in_place 0
set moved 0
set gone 0
set total_distance 0.0
set largest 0.0
set kept_file [open $out/eco_kept.txt]
while {[gets $kept_file line] >= 0} {
  lassign $line name base_name
  set inst [$block findInst $name]
  set base_inst [$base_block findInst $base_name]
  if {$inst eq "NULL"} {
    incr gone
    continue
  }
  lassign [$inst getLocation] x y
  lassign [$base_inst getLocation] base_x base_y
  if {$x == $base_x && $y == $base_y && [$inst getOrient] eq [$base_inst getOrient]} {
    incr in_place
    continue
  }
  incr moved
  set distance [expr {double(abs($x - $base_x) + abs($y - $base_y)) / $dbu}]
  set total_distance [expr {$total_distance + $distance}]
  set largest [expr {max($largest, $distance)}]
}
close $kept_file

# REPORT
set import_file [open $out/eco_import.txt]
set lines [split [string trimright [read $import_file]] \n]
close $import_file
lassign [cell_summary $base_block] base_count base_area base_utilization
lassign [cell_summary $block] drop_count drop_area drop_utilization
lappend lines \
  [format "%-52s %7d" "kept cells still in place after placement" $in_place] \
  [format "%-52s %7d" "kept cells moved by placement" $moved] \
  [format "%-52s %7.2f" "  mean move (um)" [expr {$moved ? $total_distance / $moved : 0.0}]] \
  [format "%-52s %7.2f" "  largest move (um)" $largest] \
  [format "%-52s %7d" "kept cells removed by placement repair" $gone] \
  [format "%-52s %7d %7d" "placed cells, base and drop" $base_count $drop_count] \
  [format "%-52s %7.0f %7.0f" "placed cell area (um2), base and drop" $base_area $drop_area] \
  [format "%-52s %7.1f %7.1f" "placed utilization (%), base and drop" $base_utilization $drop_utilization]
set report [open $out/eco_placement.txt w]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report
