source flow/config.tcl
read_db $::env(BUILD_DIR)/final.odb

source flow/scripts/cell_kinds.tcl
set synthesized [synthesized_cells $::env(BUILD_DIR)/synth.v]
puts "synthesized cells: [dict size $synthesized]"

# INSTANCES BY KIND
set kinds {macros logic flops clock_gates tree hold repair tie antenna spares filler}
set count [dict create]
set area [dict create]
foreach kind $kinds {
  dict set count $kind 0
  dict set area $kind 0.0
}
set unknown {}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set kind [cell_kind $inst $synthesized]
  if {$kind eq "unknown"} {
    set kind logic
    lappend unknown "[$inst getName] ([$master getName])"
  }
  dict incr count $kind
  dict set area $kind [expr {[dict get $area $kind] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts "logic cells added after synthesis other than buffers: [llength $unknown] [lrange $unknown 0 9]"

set total 0
set total_area 0.0
puts [format "%-12s %8s %12s" kind instances area_um2]
foreach kind $kinds {
  puts [format "%-12s %8d %12.0f" $kind [dict get $count $kind] [dict get $area $kind]]
  if {$kind ni {macros filler}} {
    incr total [dict get $count $kind]
    set total_area [expr {$total_area + [dict get $area $kind]}]
  }
}
puts [format "%-12s %8d %12.0f" "placed cells" $total $total_area]
puts "placed cells are every instance but the macros and filler"
