set checkpoint [file normalize $::env(ECO_BASE_DIR)/final.odb]
set ::clock_tree_built 1
source flow/scripts/open.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set max_fanout $eco_fanout_limit
set report {}

# DATABASE QUERIES
proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc find_register {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first "$name\$_" [plain_name $inst]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "register $name matches [llength $found] instances"
  }
  return [lindex $found 0]
}

# Repair and hold buffers are passed through, so that a clone reads the buffered net's source.
proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc source_net {net} {
  set driver [net_driver $net]
  while {$driver ne "" && [is_buffer $driver]} {
    set net [[$driver findITerm A] getNet]
    set driver [net_driver $net]
  }
  return $net
}

proc register_q {name} {
  global new_q
  if {[info exists new_q($name)]} {
    return $new_q($name)
  }
  return [[[find_register $name] findITerm Q] getNet]
}

proc driver_input {name pin master} {
  set driver [net_driver [source_net [[[find_register $name] findITerm D] getNet]]]
  if {$driver eq "" || [[$driver getMaster] getName] ne $master} {
    error "the D input of $name is not driven by $master"
  }
  return [source_net [[$driver findITerm $pin] getNet]]
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return [expr {$count + [llength [$net getBTerms]]}]
}

proc location_of {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

# NEW CELLS
# Each new cell is a record: spare master, pin connections (an existing net, the output of
# another new cell, or the tie that the spare already has), and the pins it drives.
set cells {}
set cell_count 0
proc new_cell {master inputs {role ""}} {
  global cells cell_count
  set name cell_$cell_count
  incr cell_count
  dict set cells $name [dict create master $master inputs $inputs role $role loads {}]
  return $name
}

# A bit slice is a chain of multiplexers from the data to the register. The chain is copied
# where its data inputs lead to a substituted net, and every select stays shared, because the
# same nets (the mode record's bits among them) also feed the enables.
proc is_mux {inst} {
  return [string match sg13g2_mux2_* [[$inst getMaster] getName]]
}

proc depends {net substitute depth} {
  set net [source_net $net]
  if {[dict exists $substitute [$net getId]]} {
    return 1
  }
  set driver [net_driver $net]
  if {$driver eq "" || $depth == 0 || ![is_mux $driver]} {
    return 0
  }
  foreach pin {A0 A1} {
    if {[depends [[$driver findITerm $pin] getNet] $substitute [expr {$depth - 1}]]} {
      return 1
    }
  }
  return 0
}

proc clone_cone {net substitute} {
  global substituted
  set net [source_net $net]
  if {[dict exists $substitute [$net getId]]} {
    dict set substituted [$net getId] 1
    return [dict get $substitute [$net getId]]
  }
  if {![depends $net $substitute 4]} {
    return [list net $net]
  }
  set driver [net_driver $net]
  set inputs [list S [list net [source_net [[$driver findITerm S] getNet]]]]
  foreach pin {A0 A1} {
    dict set inputs $pin [clone_cone [[$driver findITerm $pin] getNet] $substitute]
  }
  return [list cell [new_cell sg13g2_mux2_1 $inputs]]
}

# PATCH COMMANDS
set registers {}
proc register {name args} {
  global registers new_q
  set new_q($name) [list register $name]
  dict set registers $name $args
}

proc register_clear {name -when control} {
  global registers
  dict set registers $name [list -clear $control]
}

source eco/tenc_m1/patch.tcl

# Registers are built in the patch's order, so a later one may read an earlier one's output.
set flops {}
dict for {name options} $registers {
  if {[dict exists $options -clear]} {
    set flop [find_register $name]
    set old_d [[$flop findITerm D] getNet]
    set mux [new_cell sg13g2_mux2_1 [list A0 [list net $old_d] A1 tie S [register_q [dict get $options -clear]]] \
             [list clear $name]]
    dict set cells $mux loads [list [$flop findITerm D]]
    lappend report "modified $name: D is cleared while [dict get $options -clear] is set"
    continue
  }
  if {[dict exists $options -like]} {
    set sibling [find_register [dict get $options -like]]
    set substitute [dict create [[$sibling findITerm Q] getId] [list register $name]]
    foreach {old new} [dict get $options -data] {
      set old_net [source_net [register_q $old]]
      if {[llength [register_q $new]] == 1} {
        set new_net [list net [source_net [register_q $new]]]
      } else {
        set new_net [register_q $new]
      }
      dict set substitute [$old_net getId] $new_net
    }
    set substituted {}
    set d [clone_cone [[$sibling findITerm D] getNet] $substitute]
    foreach {old new} [dict get $options -data] {
      if {![dict exists $substituted [[source_net [register_q $old]] getId]]} {
        error "$old does not reach the data input of [dict get $options -like] through its multiplexers"
      }
    }
    set reset [source_net [[$sibling findITerm RESET_B] getNet]]
    set reset_kind [expr {[net_driver $reset] ne "" && [string match sg13g2_tie* [[[net_driver $reset] getMaster] getName]] ? "tie" : "reset"}]
    lappend report "new $name: like [dict get $options -like], data [dict get $options -data]"
  } else {
    set d [list cell [new_cell sg13g2_mux2_1 [list A0 [list register [dict get $options -load]] \
                                                A1 [list register $name] S [list net [dict get $options -hold]]]]]
    set reset [source_net [[[find_register u_frame_ctrl.search_start] findITerm RESET_B] getNet]]
    set reset_kind reset
    lappend report "new $name: loads [dict get $options -load] unless [[dict get $options -hold] getName] is high"
  }
  set flop [new_cell $spare_flop [list D $d RESET_B [expr {$reset_kind eq "tie" ? "tie" : [list reset $reset]}]] [list register $name]]
  lappend flops $name $flop
}

# Register outputs read by later cells become the flop cells that build them.
proc resolve {source} {
  global flop_of
  if {[lindex $source 0] eq "register"} {
    return [list cell $flop_of([lindex $source 1])]
  }
  return $source
}
foreach {name flop} $flops {
  set flop_of($name) $flop
}
dict for {cell record} $cells {
  set inputs {}
  dict for {pin source} [dict get $record inputs] {
    dict set inputs $pin [resolve $source]
  }
  dict set cells $cell inputs $inputs
}

# FREE SPARES
# A logic spare is free while its output drives nothing, a flop while its output feeds only the
# next flop's scan input.
set free {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_tie* $master]} continue
  if {![spare_in_use $inst]} {
    dict lappend free $master $inst
  }
}

# SPARE CHOICE
# Each cell takes the free spare of its master nearest to its pins: the drivers of the existing
# nets it reads, the pins it drives, and the spares already chosen for the new cells around it.
# Two passes let the cells chosen first see their neighbours. A reset net is left out, because
# the nearest branch of the reset tree is chosen once the flop is.
proc anchors {cell} {
  global cells chosen
  set points {}
  dict for {pin source} [dict get $cells $cell inputs] {
    lassign $source kind object
    if {$kind eq "net"} {
      set driver [net_driver $object]
      if {$driver ne ""} {
        lappend points [location_of [output_iterm $driver]]
      }
    } elseif {$kind eq "cell" && [info exists chosen($object)]} {
      lappend points [$chosen($object) getLocation]
    }
  }
  foreach load [dict get $cells $cell loads] {
    lappend points [location_of $load]
  }
  dict for {other record} $cells {
    if {![info exists chosen($other)]} continue
    dict for {pin source} [dict get $record inputs] {
      if {$source eq [list cell $cell]} {
        lappend points [$chosen($other) getLocation]
      }
    }
  }
  return $points
}

proc nearest_spare {master points} {
  global free
  set best ""
  set best_cost 0
  foreach inst [dict get $free $master] {
    lassign [$inst getLocation] x y
    set cost 0
    foreach point $points {
      set cost [expr {$cost + abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    }
    if {$best eq "" || $cost < $best_cost} {
      set best $inst
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "no free spare $master is left"
  }
  return $best
}

foreach pass {1 2} {
  dict for {cell record} $cells {
    set master [dict get $record master]
    if {[info exists chosen($cell)]} {
      dict lappend free $master $chosen($cell)
      unset chosen($cell)
    }
    set points [anchors $cell]
    if {![llength $points]} continue
    set spare [nearest_spare $master $points]
    set chosen($cell) $spare
    dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $spare]
  }
}
dict for {cell record} $cells {
  if {![info exists chosen($cell)]} {
    set chosen($cell) [nearest_spare [dict get $record master] [anchors $cell]]
    dict set free [dict get $record master] [lsearch -all -inline -not -exact [dict get $free [dict get $record master]] $chosen($cell)]
  }
}

# The reset net with room for one more load nearest to the flop, among the nets behind the same
# reset source.
proc reset_net {net flop} {
  global max_fanout
  set root $net
  while {[set driver [net_driver $root]] ne "" && [is_buffer $driver]} {
    set root [[$driver findITerm A] getNet]
  }
  set candidates [list $root]
  set nets {}
  while {[llength $candidates]} {
    set candidates [lassign $candidates current]
    lappend nets $current
    foreach iterm [$current getITerms] {
      if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
        lappend candidates [[output_iterm [$iterm getInst]] getNet]
      }
    }
  }
  lassign [$flop getLocation] x y
  set best ""
  foreach candidate $nets {
    if {[load_count $candidate] >= $max_fanout} continue
    set driver [net_driver $candidate]
    if {$driver eq ""} continue
    lassign [$driver getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no reset net behind [$net getName] has room for another load"
  }
  return $best
}

# REGISTER NAMES
# A new register's output net takes the name that it has in the patched RTL's netlist, so that
# the equivalence check pairs it with that register.
set stream [open $out/synth.v]
set synth_text [read $stream]
close $stream
proc synth_q_name {name} {
  global synth_text
  set start [string first "\\$name\$_" $synth_text]
  if {$start < 0 || ![regexp -start $start {\.Q\(\\?([^ )]+) ?\)} $synth_text -> net]} {
    error "register $name is not in the patched netlist"
  }
  return [string map {[ \\[ ] \\]} $net]
}

# FILLER
# The router finds no access point on some pins beside filler (DRT-1231 on an untouched scan
# input in m1-01), so the filler is taken out for routing and put back as it was, name for name.
set fill {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $filler_cells [[$inst getMaster] getName]] < 0} continue
  lappend fill [list [$inst getName] [[$inst getMaster] getName] [$inst getOrient] {*}[$inst getLocation] [$inst getPlacementStatus]]
  odb::dbInst_destroy $inst
}
puts "filler cells taken out: [llength $fill]"

# CONNECTIONS
set eco_top_layer Metal4
set eco_antenna_loads 4
set_routing_layers -signal $min_route_layer-$eco_top_layer -clock $min_route_layer-$max_route_layer
if {![grt::have_routes]} {
  error "the base's final database holds no global route guides"
}
global_route -start_incremental

set touched {}
proc touch {net} {
  global touched
  dict set touched [$net getId] $net
}

proc connect_pin {iterm net} {
  set inst [$iterm getInst]
  set keep [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
  $inst setDoNotTouch $keep
}

set output_net {}
dict for {cell record} $cells {
  set spare $chosen($cell)
  set output [output_iterm $spare]
  lassign [dict get $record role] role name
  if {$role eq "register"} {
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [synth_q_name $name]]
      connect_pin $output $net
    } else {
      $net rename [synth_q_name $name]
      touch $net
    }
  } else {
    set net [odb::dbNet_create $block eco_${cell}]
    connect_pin $output $net
  }
  dict set output_net $cell $net
}

dict for {cell record} $cells {
  set spare $chosen($cell)
  dict for {pin source} [dict get $record inputs] {
    set iterm [$spare findITerm $pin]
    lassign $source kind object
    switch $kind {
      tie {
        if {![string match spare_*_tie_* [[$iterm getNet] getName]]} {
          error "[$spare getName]/$pin is not tied"
        }
      }
      net {
        connect_pin $iterm $object
      }
      cell {
        connect_pin $iterm [dict get $output_net $object]
      }
      reset {
        connect_pin $iterm [reset_net $object $spare]
      }
    }
  }
  foreach load [dict get $record loads] {
    connect_pin $load [dict get $output_net $cell]
  }
}

# Every existing net that took a load must stay within the fanout limit.
dict for {id net} $touched {
  if {[load_count $net] > $max_fanout} {
    error "net [$net getName] drives [load_count $net] loads after the patch"
  }
}
global_connect

# REPORT
set dbu_um [expr {double($dbu)}]
set lines {}
foreach line $report {
  lappend lines $line
}
lappend lines "" [format "%-8s %-18s %-16s %9s %9s %s" cell master spare x_um y_um role]
dict for {cell record} $cells {
  lassign [$chosen($cell) getLocation] x y
  lappend lines [format "%-8s %-18s %-16s %9.1f %9.1f %s" $cell [dict get $record master] [$chosen($cell) getName] \
                   [expr {$x / $dbu_um}] [expr {$y / $dbu_um}] [dict get $record role]]
}
lappend lines "" "spares used: [dict size $cells]" "nets connected or cut: [dict size $touched]"
foreach line $lines {
  puts $line
}
set stream [open $out/eco_map.txt w]
puts $stream [join $lines \n]
close $stream

# ROUTING
# Only the nets whose pins changed lose their wires, and the router keeps every other wire.
dict for {id net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $out/eco_congestion.rpt

write_db $out/mapped.odb

# The detailed router takes the whole range again, because it stops at the other nets' guides
# above Metal4 otherwise (DRT-0155). The changed nets follow their guides, which end at Metal4.
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer

set route_options [list -output_drc $out/eco_violations.rpt -output_maze $out/eco_maze.log \
                     -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_options
set antennas [check_antennas -report_file $out/eco_antennas.rpt]

# ANTENNAS
# No diode can be added, so a changed net that breaks the rule takes the inputs of free spare
# inverters beside the failing gate, whose gate area brings the ratio down, and is routed again.
# Their outputs stay open.
if {$antennas} {
  set stream [open $out/eco_antennas.rpt]
  set text [read $stream]
  close $stream
  set victims {}
  foreach line [split $text "\n"] {
    if {[regexp {^Net:\s+(\S+)} $line -> name]} {
      set victim $name
    } elseif {[regexp {^\s*Pin:\s+(\S+)/(\S+)} $line -> inst pin]} {
      set gate [list $inst $pin]
    } elseif {[string match *VIOLATED* $line]} {
      dict set victims $victim $gate
    }
  }
  global_route -start_incremental
  dict for {name gate} $victims {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![dict exists $touched [$net getId]]} {
      error "net $name breaks the antenna rule and was not changed by the patch"
    }
    set point [location_of [[$block findInst [lindex $gate 0]] findITerm [lindex $gate 1]]]
    for {set count 0} {$count < $eco_antenna_loads} {incr count} {
      set inverter [nearest_spare sg13g2_inv_1 [list $point]]
      dict set free sg13g2_inv_1 [lsearch -all -inline -not -exact [dict get $free sg13g2_inv_1] $inverter]
      connect_pin [$inverter findITerm A] $net
      lappend report "antenna load on $name: [$inverter getName]/A"
      puts "antenna load on $name: [$inverter getName]/A"
    }
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental -congestion_report_file $out/eco_congestion_antenna.rpt
  detailed_route {*}$route_options
  set antennas [check_antennas -report_file $out/eco_antennas.rpt]
}

foreach cell $fill {
  lassign $cell name master orient x y status
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
}
global_connect
puts "filler cells put back: [llength $fill]"
lassign [routing_marker_nets $out/eco_check.rpt eco_check] markers nets
write_db $out/routed.odb
set stream [open $out/eco_nets.txt w]
dict for {id net} $touched {
  puts $stream [$net getName]
}
close $stream
if {$antennas} {
  error "$antennas nets break the antenna rule, and a metal-only change can add no diode"
}
if {$markers} {
  error "$markers routing markers between two shapes (eco_check.rpt)"
}
