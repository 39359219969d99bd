set checkpoint routed.odb
set ::clock_tree_built 1
source flow/scripts/open.tcl
source flow/scripts/held_nets.tcl
set_dont_use $repair_dont_use
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
set_global_routing_layer_adjustment Metal2 $route_adjust_metal2
set_global_routing_layer_adjustment Metal3 $route_adjust_metal3
set_global_routing_layer_adjustment Metal4-$max_route_layer $route_adjust_upper
set block [ord::get_db_block]
if {![grt::have_routes]} {
  error "routed.odb holds no global route guides"
}

# PARASITICS
# The routed database was extracted in a session of its own (extract.tcl).
foreach corner {slow fast} {
  read_spef -corner $corner $out/eco_before_$corner.spef
}

# SNAPSHOT
# Each net's pins and each cell's master and place are kept, so that only wires whose pins changed
# are torn up afterwards.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]:[[$inst getMaster] getName]:[$inst getLocation]:[$inst getOrient]"
  }
  return [lsort $pins]
}

set before_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  dict set before_nets [$net getName] [net_signature $net]
}

set before_cells {}
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [[$inst getMaster] getName]
}

# LATEST CLOCK BRANCH
# Where the core_clk register skew on the extracted wires comes within the margin of its limit,
# the buffer with the slowest output on the latest register's clock path goes one size up, so
# that its branch arrives earlier. The walk up the path stops at the first cell that is not a
# buffer, such as a clock gate. The sizing comes ahead of the repair, because it makes every
# register below the buffer launch earlier, and hold repair must see that.
set eco_skew_margin 0.04   ;# ns below clock_skew_max
set span {}
lassign [subtree_span [[$block findBTerm core_clk] getNet]] earliest latest latest_iterm
puts [format "core_clk registers %.3f to %.3f ns, latest %s" $earliest $latest \
        [[$latest_iterm getInst] getName]/[[$latest_iterm getMTerm] getName]]
set late_driver ""
if {$latest - $earliest > $clock_skew_max - $eco_skew_margin} {
  set late_slew 0.0
  set net [$latest_iterm getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || $input eq "NULL"} break
    set slew [get_property [iterm_pin $driver] slew_max]
    if {[dict exists $clock_upsize [[$inst getMaster] getName]] && $slew > $late_slew} {
      set late_driver $inst
      set late_slew $slew
    }
    set net [$input getNet]
  }
}
if {$late_driver ne ""} {
  set master [dict get $clock_upsize [[$late_driver getMaster] getName]]
  $late_driver swapMaster [[ord::get_db] findMaster $master]
  puts [format "latest branch: %s now %s (output slew %.3f ns)" [$late_driver getName] $master $late_slew]
}

# REPAIR
# Input port nets keep their routes, and repair works past the port buffer.
set port_nets [hold_nets [input_port_nets]]
puts "input port nets held: [llength $port_nets]"

# Antenna diodes count as loads here but not at sign-off. A net that its diodes alone take over
# the fanout limit is held during repair_design, because splitting it here put a one-size buffer
# on a wire without parasitics (3.0 ns of slew in the first run of route-09).
set over_limit {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set loads [llength [$net getBTerms]]
  set diodes 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    if {[[[$iterm getInst] getMaster] getName] eq $antenna_diode} {
      incr diodes
    }
  }
  if {$diodes && $loads > $eco_fanout_limit && $loads - $diodes <= $eco_fanout_limit} {
    lappend over_limit $net
  }
}
set diode_nets [hold_nets $over_limit]
puts "nets over the fanout limit by their diodes alone, held: [llength $diode_nets]"
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
release_nets $diode_nets
repair_timing -setup -setup_margin $eco_setup_margin -sequence "sizeup,swap,buffer" -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin -skip_buffer_removal
release_nets $port_nets

# SRAM INPUTS AND CLOCK NETS
# The fixes made at global route are made once more for what is still slow on the extracted
# wires: an SRAM input gets a buffer beside it, and a net whose register or SRAM clock pins are
# slow gets a stronger driver. Nets that drive only tree buffers are left alone, since sizing
# their drivers makes whole subtrees earlier and undoes the balance of the earlier stages. Both are found
# before any edit, and no resizer command follows the edits, because they leave its parasitics out
# of date.
set slow_sram_pins [slow_macro_inputs $sram_pin_slew]
set slow_clock_nets [slow_clock_nets $eco_clock_slew 1]
buffer_macro_inputs $slow_sram_pins $sram_pin_buffer sram_pin_buffer
upsize_clock_drivers $slow_clock_nets $clock_upsize
global_connect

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

# WIRES
set torn 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set name [$net getName]
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_signature $net]} {
    odb::dbWire_destroy [$net getWire]
    incr torn
  }
}
puts "nets to route again: $torn"
global_route -end_incremental -congestion_report_file $out/eco_congestion.rpt
global_connect

# DETAILED ROUTE
set route_options [list -output_drc $out/eco_violations.rpt -output_maze $out/eco_maze.log \
                     -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_options
for {set round 0} {$round < $antenna_rounds && [check_antennas]} {incr round} {
  repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_ratio_margin
  detailed_route {*}$route_options
}
set antenna_left [check_antennas -report_file $out/eco_antennas.rpt]

# Where no diode lands beside the gate (a spare group took the row in route-16), a buffer whose
# input breaks the rule takes the largest buffer, whose input area brings the ratio under it.
if {$antenna_left} {
  set stream [open $out/eco_antennas.rpt]
  set report [read $stream]
  close $stream
  set gates {}
  foreach line [split $report "\n"] {
    if {[regexp {^\s*Pin:\s+(\S+)/\S+} $line -> name]} {
      set gate $name
    } elseif {[string match *VIOLATED* $line]} {
      dict set gates $gate 1
    }
  }
  global_route -start_incremental
  set resized {}
  foreach name [dict keys $gates] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]]} continue
    puts "antenna: $name from [[$inst getMaster] getName] to sg13g2_buf_8"
    $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
    lappend resized $inst
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $resized $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $resized {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental -congestion_report_file $out/eco_congestion_antenna.rpt
  detailed_route {*}$route_options
  set antenna_left [check_antennas -report_file $out/eco_antennas.rpt]
}

# ROUTING CHECK
# The nets of a marker that the router's own count missed are routed again from a new global route.
for {set round 1} {1} {incr round} {
  lassign [routing_marker_nets $out/eco_check_$round.rpt eco_check_$round] markers nets
  if {!$markers || $round > 2 || ![llength $nets]} break
  global_route -start_incremental
  foreach net $nets {
    puts "routed again: [$net getName]"
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental -congestion_report_file $out/eco_congestion_check.rpt
  detailed_route {*}$route_options
}

write_db $out/eco.odb
# The database is kept for diagnosis, but an antenna or rule fault left stops the flow here.
if {$antenna_left} {
  error "$antenna_left nets break the antenna rule after $antenna_rounds rounds (eco_antennas.rpt)"
}
if {$markers} {
  error "$markers routing markers left between two shapes (eco_check_$round.rpt)"
}
