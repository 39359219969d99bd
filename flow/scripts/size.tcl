source flow/config.tcl
read_db $::env(BUILD_DIR)/final.odb

# SYNTHESIZED CELLS
# A cell whose name is in the synthesized netlist is logic, however the repairs sized it. The rest
# were added by the flow and are told apart by their nets: a cell on a clock net is a tree cell, a
# delay cell or a hold repair's name a hold cell, and any other buffer or inverter a repair cell.
set synthesized [dict create]
set stream [open $::env(BUILD_DIR)/synth.v]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\S+)\s*\($} $line -> master name]} {
    dict set synthesized [string map {\\ {}} $name] 1
  }
}
close $stream
puts "synthesized cells: [dict size $synthesized]"
if {![dict size $synthesized]} {
  error "no cells read from $::env(BUILD_DIR)/synth.v"
}

# INSTANCES BY KIND
set kinds {macros logic flops clock_gates tree hold repair tie antenna filler}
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
  set master_name [$master getName]
  set name [$inst getName]
  set on_clock 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set on_clock 1
    }
  }
  if {[$master isBlock]} {
    set kind macros
  } elseif {$master_name in $filler_cells} {
    set kind filler
  } elseif {[string match *antenna* $master_name]} {
    set kind antenna
  } elseif {[string match *tie* $master_name]} {
    set kind tie
  } elseif {[string match *lgcp* $master_name]} {
    set kind clock_gates
  } elseif {[$master isSequential]} {
    set kind flops
  } elseif {[dict exists $synthesized [string map {\\ {}} $name]]} {
    set kind logic
  } elseif {$on_clock} {
    set kind tree
  } elseif {[string match *dlygate* $master_name] || [string match hold* $name]} {
    set kind hold
  } elseif {[regexp {_(buf|inv)_\d+$} $master_name]} {
    set kind repair
  } else {
    set kind logic
    lappend unknown "$name ($master_name)"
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
