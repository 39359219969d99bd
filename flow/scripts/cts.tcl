set checkpoint placed.odb
source flow/scripts/open.tcl
source flow/scripts/held_nets.tcl
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
set_dont_use $repair_dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM CLOCK PINS
# The macro clock pins are taken off their nets here and hung on the built tree later, at a point
# that clocks each macro earlier than its registers. The tree builder would otherwise balance
# them with the flops and leave the full SRAM input hold to delay cells.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^[AB]_CLK$} $pin]} continue
    set net [$iterm getNet]
    dict lappend sram_clocks [list [$inst getName] [$net getName]] $iterm
    $iterm disconnect
  }
}
puts "SRAM clock pins taken off the tree: [llength [concat {*}[dict values $sram_clocks]]]"

# CLOCK GATES
# Each gate moves to the centre of its loads, so that its subtree starts among its registers and
# the wire from the gate to them is not buffered as a trunk of its own.
foreach inst [$block getInsts] {
  if {![string match *lgcp* [[$inst getMaster] getName]]} continue
  set loads [clock_net_loads [[$inst findITerm GCLK] getNet]]
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  $inst setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
}
detailed_placement

# CLOCK TREE
# The dummy loads that the builder adds to even out its branches are left out, since the
# arrivals are balanced afterwards anyway.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -sink_clustering_buffer $cts_leaf_buffer \
  -distance_between_buffers $cts_buffer_distance \
  -buf_list $cts_buffers \
  -root_buf $cts_root_buffer \
  -dont_use_dummy_load \
  -apply_ndr none \
  -repair_clock_nets

# BRANCH AND DELAY BUFFERS
# The builder puts its root buffer at many branch points once its buffers stand far apart, where
# a few leaf buffers are the whole load, and it makes every delay buffer of its latency balancing
# (delaybuf_*) a root buffer too, where each drives one branch. Those go down a size here, and the
# slow tree nets below take back the ones that need it. A delay buffer at the root size drew
# about 20 uW, some 2.5 mW of the 15 mW clock network in each revision.
foreach inst [$block getInsts] {
  if {[regexp {^(clkbuf|delaybuf)_} [$inst getName]] && [[$inst getMaster] getName] eq $cts_root_buffer} {
    $inst swapMaster [[ord::get_db] findMaster $cts_branch_buffer]
  }
}

# GATE AND PORT DRIVERS
# Neither a clock gate (the kit has it in one size) nor a clock port can be sized up, and their
# routed nets broke the slew bar at global route. Each drives only a buffer beside it.
set drive_index 0
foreach inst [$block getInsts] {
  if {![string match *lgcp* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  lassign [$inst getLocation] x y
  insert_net_buffer $net [clock_net_loads $net] $clock_balance_buffer clock_drive_[incr drive_index] $x $y
}
foreach clock {core_clk fabric_clk} {
  set port [$block findBTerm $clock]
  lassign [$port getFirstPinLocation] found x y
  insert_net_buffer [$port getNet] [clock_net_loads [$port getNet]] $clock_balance_buffer \
    clock_drive_[incr drive_index] $x $y
}

# WIDE TREE NETS
# A gated subtree smaller than the buffer distance gets no buffer at its branch points, so one net
# can drive more loads than the fanout limit (32 in the packer's beat buffer subtree). Its loads
# are split in order of x into groups of at most the limit, each behind a copy of the net's driver
# at the centre of the group.
set wide_index 0
set nets [$block getNets]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if {[$net getSigType] ne "CLOCK"} continue
  set loads [clock_net_loads $net]
  if {[llength $loads] <= $cts_cluster_size} continue
  set master [[[[net_driver $net] getInst] getMaster] getName]
  set placed {}
  foreach iterm $loads {
    lappend placed [list $iterm {*}[lrange [$iterm getAvgXY] 1 2]]
  }
  set placed [lsort -integer -index 1 $placed]
  for {set first 0} {$first < [llength $placed]} {incr first $cts_cluster_size} {
    set group [lrange $placed $first [expr {$first + $cts_cluster_size - 1}]]
    set sum_x 0
    set sum_y 0
    foreach entry $group {
      set sum_x [expr {$sum_x + [lindex $entry 1]}]
      set sum_y [expr {$sum_y + [lindex $entry 2]}]
    }
    insert_net_buffer $net [lmap entry $group {lindex $entry 0}] $master clock_fanout_[incr wide_index] \
      [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
  }
  puts "[$net getName]: [llength $loads] loads split in [expr {$first / $cts_cluster_size}] groups"
  lappend nets $net
}
detailed_placement

# TREE TIMING
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc pin_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc tree_walk {net_name} {
  set nets [list $net_name]
  set sinks {}
  set queue [list [[ord::get_db_block] findNet $net_name]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [string match sram_clock_tap* [$inst getName]]} continue
      if {[[$inst getMaster] isSequential] || [string match *lgcp* [$master getName]]} {
        lappend sinks $iterm
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [[$out getNet] getName]
          lappend queue [$out getNet]
        }
      }
    }
  }
  return [list $nets $sinks]
}

proc driver_arrival {net_name} {
  set driver [net_driver [[ord::get_db_block] findNet $net_name]]
  if {$driver eq ""} {
    return 0.0
  }
  return [pin_arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
}

proc net_loads {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
}

# SRAM TAPS
# Each macro gets its own buffer, driven from the tree net that arrives about sram_clock_advance
# ahead of the mean register arrival of its clock. Among those nets the driver nearest the macro
# pin wins. A net already at the fanout limit of 8 is passed over, and so is a clock gate's own
# output: the gate comes in one size and drives only the buffer beside it, so the tap hangs on that
# buffer's net instead. The tap stands beside the net's driver and drives the long wire itself.
set tap_index 0
foreach key [dict keys $sram_clocks] {
  lassign $key macro_name source_net
  set iterms [dict get $sram_clocks $key]
  lassign [tree_walk $source_net] tree_nets sinks
  set total 0.0
  foreach sink $sinks {
    set total [expr {$total + [pin_arrival "[[$sink getInst] getName]/[[$sink getMTerm] getName]"]}]
  }
  set mean [expr {$total / max(1, [llength $sinks])}]
  set target [expr {$mean - $sram_clock_advance - $sram_clock_buffer_delay}]

  lassign [[lindex $iterms 0] getAvgXY] pin_found pin_x pin_y
  set best ""
  set best_score 1e18
  foreach net_name $tree_nets {
    if {[net_loads $net_name] >= 8} continue
    set arrival [driver_arrival $net_name]
    if {$arrival > $target} continue
    set driver [net_driver [$block findNet $net_name]]
    if {$driver ne "" && [string match *lgcp* [[[$driver getInst] getMaster] getName]]} continue
    if {$driver eq ""} {
      lassign [[lindex [[$block findNet $net_name] getBTerms] 0] getFirstPinLocation] found x y
    } else {
      lassign [[$driver getInst] getLocation] x y
    }
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    # Later arrivals are preferred, one tree level (about 0.2 ns) counting as 400 um.
    set score [expr {$distance + 2000.0 * $dbu * ($target - $arrival)}]
    if {$score < $best_score} {
      set best_score $score
      set best $net_name
      set best_location [list $x $y]
    }
  }
  # A gated subtree can arrive later than the target everywhere (the count units' banks), so
  # the earliest of its nets is taken instead, again never the gate's own output.
  if {$best eq ""} {
    set best_arrival 1e9
    foreach net_name $tree_nets {
      if {[net_loads $net_name] >= 8} continue
      set driver [net_driver [$block findNet $net_name]]
      if {$driver eq "" || [string match *lgcp* [[[$driver getInst] getMaster] getName]]} continue
      set arrival [driver_arrival $net_name]
      if {$arrival < $best_arrival} {
        set best_arrival $arrival
        set best $net_name
        set best_location [[$driver getInst] getLocation]
      }
    }
  }
  if {$best eq ""} {
    set best $source_net
    set best_location [list $pin_x $pin_y]
  }

  set name "sram_clock_tap_[incr tap_index]"
  lassign $best_location x y
  insert_net_buffer [$block findNet $best] $iterms $sram_clock_buffer $name $x $y
  puts [format "%s: %s on %s (%.3f ns, register mean %.3f ns)" $name $macro_name $best \
          [driver_arrival $best] $mean]
}

# Edits made through odb leave the estimated parasitics stale, and every resizer command then
# stops with EST-0104 until they are estimated again.
global_connect
detailed_placement
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement

# SLOW TREE NETS
# A tree net that is slow already on the placement estimate only gets slower once routed round
# the macros, so its driver goes one size up here rather than at the post-route ECO.
if {[upsize_clock_drivers [slow_clock_nets $cts_clock_slew] $clock_upsize]} {
  estimate_parasitics -placement
}

# ARRIVAL BALANCING
foreach clock {core_clk fabric_clk} {
  set delayed [balance_clock_arrivals $clock $clock_balance_window $clock_balance_buffer \
                 $clock_balance_rounds clock_balance_[string map {_clk ""} $clock]]
  puts "$clock: $delayed balancing buffers"
}
detailed_placement
estimate_parasitics -placement

# CONSTRAINTS AFTER THE TREE
# The SDC is read again so that the port delays refer to the mean arrival of the built tree.
read_sdc $sdc_file
report_clock_skew -digits 3
foreach key [dict keys $sram_clocks] {
  foreach iterm [dict get $sram_clocks $key] {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    puts [format "%-60s %.3f" $pin [pin_arrival $pin]]
  }
}
puts "after the tree"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# TIMING REPAIR
repair_design
repair_timing -setup -setup_margin $cts_setup_margin -sequence "unbuffer,sizeup,swap,buffer"

# REBUFFER CHAINS
# Setup repair can string dozens of rebuffer cells on a side load, which legalization then spreads
# apart. Chains of four or more are taken out and the paths sized again instead.
set chained {}
foreach cell [get_cells -quiet rebuffer*] {
  set chain [list [get_full_name $cell]]
  while {[llength $chain] < 100} {
    set net [get_nets -of_objects [get_pins [lindex $chain end]/X]]
    set loads [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net -filter "direction==input"]]
    if {[llength $loads] != 1 || ![string match rebuffer* [get_full_name $loads]]} break
    lappend chain [get_full_name $loads]
  }
  if {[llength $chain] >= 4} {
    lappend chained {*}$chain
  }
}
set chained [lsort -unique $chained]
puts "rebuffer cells in chains: [llength $chained]"
if {[llength $chained]} {
  remove_buffers {*}$chained
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $cts_setup_margin -sequence "unbuffer,sizeup,swap"
}
set port_nets [hold_nets [input_port_nets]]
repair_timing -hold -hold_margin $hold_margin
release_nets $port_nets

# DETAILED PLACEMENT
# No mirroring here. From one database it mirrored 22,861 cells in route-09 and 22,862 in
# route-10, so the runs did not repeat.
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
puts "after repair"
report_worst_slack -max -digits 3
report_tns -digits 3
foreach corner {slow fast} {
  set worst [lindex [find_timing_paths -path_delay min -corner $corner -sort_by_slack] 0]
  puts [format "worst hold slack %s %.3f" $corner [sta::time_sta_ui [$worst slack]]]
}
report_checks -path_delay max -corner slow -digits 3 > $out/cts_setup_path.txt

write_db $out/cts.odb
