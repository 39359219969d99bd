source flow/config.tcl
read_db $::env(BUILD_DIR)/final.odb

# INSTANCES BY KIND
# Cells added after synthesis are told apart by the name prefix that each step gives them.
set kinds {
  macros       {}
  logic        {}
  flops        {}
  clock_gates  {}
  tree         {clkbuf* clkload* delaybuf* clock_balance* clock_split* clock_drive* route_balance* sram_clock_tap*}
  hold         {hold*}
  repair       {fanout* wire* rebuffer* load* max* input* output* split* sram_pin_buffer* sram_input_buffer*}
  tie          {}
  antenna      {}
  filler       {}
}
set count [dict create]
set area [dict create]
foreach kind [dict keys $kinds] {
  dict set count $kind 0
  dict set area $kind 0.0
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [$inst getName]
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
  } else {
    set kind logic
    foreach added {tree hold repair} {
      foreach pattern [dict get $kinds $added] {
        if {[string match $pattern $name]} {
          set kind $added
        }
      }
    }
  }
  dict incr count $kind
  dict set area $kind [expr {[dict get $area $kind] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set total 0
set total_area 0.0
puts [format "%-12s %8s %12s" kind instances area_um2]
foreach kind [dict keys $kinds] {
  puts [format "%-12s %8d %12.0f" $kind [dict get $count $kind] [dict get $area $kind]]
  if {$kind ni {macros filler}} {
    incr total [dict get $count $kind]
    set total_area [expr {$total_area + [dict get $area $kind]}]
  }
}
puts [format "%-12s %8d %12.0f" "placed cells" $total $total_area]
puts "placed cells are every instance but the macros and filler"
