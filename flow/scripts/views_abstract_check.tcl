set lef_file $::env(VIEW_LEF)
set stream [open $lef_file]
set lef [read $stream]
close $stream
source tests/results.tcl

# LAYERS
# TopMetal2 is the chip's power layer, so nothing of ours may be on it, and every layer from
# Metal1 to TopMetal1 must be closed to the chip's routing over the block.
result [expr {![regexp {LAYER TopMetal2\M} $lef]}] "nothing on TopMetal2"
set obstructions ""
regexp {\n  OBS\n(.*?)\n  END\n} $lef -> obstructions
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  result [regexp "LAYER $layer ;" $obstructions] "obstruction on $layer"
}

# SUPPLY PINS
foreach {supply use} {VDD POWER VSS GROUND} {
  set pin ""
  regexp "\n  PIN $supply\n(.*?)\n  END $supply\n" $lef -> pin
  set straps [regexp -all {RECT } $pin]
  set layers [lsort -unique [regexp -all -line -inline {LAYER \w+} $pin]]
  result [expr {[regexp "USE $use ;" $pin] && $layers eq [list "LAYER TopMetal1"] && $straps > 0}] \
    "$supply is a $use pin of $straps straps on TopMetal1 alone"
}

# SIGNAL PINS
# Signal pins are placed on Metal2 to Metal4, the layers that the floorplan gives them.
set signals 0
set misplaced {}
set directions {INPUT 0 OUTPUT 0}
set missing {INPUT {} OUTPUT {}}
foreach {whole name} [regexp -all -inline -line {^  PIN (\S+)$} $lef] {
  if {$name in {VDD VSS}} continue
  incr signals
  set body ""
  regexp "\n  PIN [string map {[ \\[ ] \\]} $name]\n(.*?)\n  END " $lef -> body
  foreach layer [regexp -all -inline {LAYER \w+} $body] {
    if {[lindex $layer 1] ni {Metal2 Metal3 Metal4}} {
      lappend misplaced $name
    }
  }

  # Every input must show the chip's antenna check a gate area, and every output the diffusion of
  # its driver.
  set direction ""
  regexp {DIRECTION (\w+) ;} $body -> direction
  switch $direction {
    INPUT {
      set statement ANTENNAGATEAREA
    }
    OUTPUT {
      set statement ANTENNADIFFAREA
    }
    default {
      error "signal pin $name has direction '$direction', expected INPUT or OUTPUT"
    }
  }
  dict incr directions $direction
  set area 0
  regexp "\n *$statement (\\S+) " $body -> area
  if {![string is double -strict $area] || $area <= 0} {
    dict lappend missing $direction $name
  }
}
result [expr {$signals > 0 && ![llength $misplaced]}] \
  [string trim "$signals signal pins on Metal2 to Metal4, [llength $misplaced] elsewhere [lrange $misplaced 0 4]"]
foreach {direction statement} {INPUT ANTENNAGATEAREA OUTPUT ANTENNADIFFAREA} {
  set count [dict get $directions $direction]
  set lacking [dict get $missing $direction]
  result [expr {$count > 0 && ![llength $lacking]}] \
    [string trim "$count signal [string tolower $direction]s, [llength $lacking] without $statement [join [lrange $lacking 0 4]]"]
}

if {$failures} {
  puts "FAIL [file tail $lef_file]: $failures checks failed"
  exit 1
}
puts "PASS [file tail $lef_file]"
