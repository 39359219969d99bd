source flow/config.tcl
set out $::env(BUILD_DIR)
set_thread_count $threads

# LIBRARIES
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $libs($corner) {
    read_liberty -corner $corner $lib
  }
}

# DESIGN
source flow/scripts/spare_check.tcl
if {[info exists checkpoint]} {
  read_db [file join $out $checkpoint]
  check_spares
} else {
  read_lef $tech_lef
  read_lef $stdcell_lef
  foreach lef $sram_lefs {
    read_lef $lef
  }
  read_verilog $out/synth.v
  link_design $top
}

# CONSTRAINTS
# The SDC's messages are captured so that a name matching nothing stops the flow instead of
# leaving a warning in the log.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set ::env(SIGNOFF_MODE) flow
}
set sdc_file constraints/tenc.sdc
if {[info exists ::env(SDC_FILE)]} {
  set sdc_file $::env(SDC_FILE)
}
sta::redirect_string_begin
set sdc_status [catch {read_sdc $sdc_file} sdc_error]
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
if {$sdc_status} {
  error $sdc_error
}
if {[regexp -line {^.*(not found|no valid objects).*$} $sdc_messages unmatched]} {
  error "$sdc_file: $unmatched"
}
# Wire resistance and capacitance fitted to the sign-off extraction (flow/rc/fit_rc.py). The
# platform's table gives Metal5 half its extracted capacitance and TopMetal1 none, which hid the
# long wires' load from every repair before routing.
source flow/rc/rc.tcl

# CLOCK AND PIN BUFFERS
# A buffer goes between a net and the given loads by a direct database edit. Timing is stale
# afterwards until the parasitics are estimated again.
proc insert_net_buffer {net loads master name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  # The net must not share the buffer's name, or the extracted parasitics miss it.
  set load_net [odb::dbNet_create $block ${name}_net]
  $load_net setSigType [$net getSigType]
  foreach iterm $loads {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $load_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $load_net
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc iterm_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Clock nets whose worst sink slew is over the limit, each with that slew and its sink count. With
# clock_pins set, only register and macro clock pins are judged, as sign-off judges them.
proc slow_clock_nets {limit {clock_pins 0}} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set worst 0.0
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {$clock_pins && ![$master isSequential] && ![$master isBlock]} continue
      set worst [expr {max($worst, [get_property [iterm_pin $iterm] slew_max])}]
      incr sinks
    }
    if {$worst > $limit} {
      lappend found [list $net $worst $sinks]
    }
  }
  return $found
}

# Signal inputs of the macros whose slew is over the limit
proc slow_macro_inputs {limit} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
      if {[get_property [iterm_pin $iterm] slew_max] > $limit} {
        lappend found $iterm
      }
    }
  }
  return $found
}

# A buffer beside each pin, so that the long route to it is driven afresh
proc buffer_macro_inputs {iterms master prefix} {
  set index 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    incr index
    insert_net_buffer [$iterm getNet] [list $iterm] $master ${prefix}_$index $x $y
    puts "${prefix}_$index: [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $index
}

# The driver of each slow tree net goes one size up
proc upsize_clock_drivers {nets sizes} {
  set count 0
  foreach entry $nets {
    set driver [net_driver [lindex $entry 0]]
    if {$driver eq ""} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![dict exists $sizes $master]} continue
    $inst swapMaster [[ord::get_db] findMaster [dict get $sizes $master]]
    puts "[$inst getName] now [dict get $sizes $master]"
    incr count
  }
  return $count
}

# ROUTING CHECK
# The whole block goes through the router's rule check once more. A marker between two shapes is
# a fault, and the signal and clock nets among its sources are returned. Markers within one net
# are only counted.
proc routing_marker_nets {report category} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  drt::check_drc -box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] -output_file $report \
    -marker_name $category
  set stream [open $report]
  set text [read $stream]
  close $stream
  set nets {}
  set between 0
  set within 0
  foreach {line sources} [regexp -all -inline -line {^\s*srcs:\s*(.*)$} $text] {
    set sources [lsort -unique [split [string trim $sources]]]
    if {[llength $sources] < 2} {
      incr within
      continue
    }
    incr between
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name]} {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set nets $name $net
        }
      }
    }
  }
  if {$between + $within != [regexp -all -line {^violation type:} $text]} {
    error "$report: markers without a source line"
  }
  puts "$category: $between markers between two shapes, on [dict size $nets] nets, $within within one net"
  return [list $between [dict values $nets]]
}

# CLOCK ARRIVAL BALANCING
# The tree builder balances the gated subtrees only coarsely, so the registers' arrivals spread
# further than the skew bar. Each round finds the highest tree nets whose whole subtree arrives
# early and can take one more stage without passing the latest register, and puts a copy of the
# net's driver in front of its loads. Macros and the SRAM taps are left out of the spread.
proc clock_tree_children {net} {
  set children {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sram_clock_tap* [$inst getName]]} continue
    set output ""
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        set output $other
      }
    }
    if {[string match *lgcp* [$master getName]] || ![$master isSequential]} {
      if {$output ne ""} {
        lappend children [$output getNet]
      }
    } else {
      lappend sinks $iterm
    }
  }
  return [list $children $sinks]
}

proc clock_net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Earliest and latest register arrival below a net, and the latest register's clock pin
proc subtree_span {net} {
  upvar 1 span span
  lassign [clock_tree_children $net] children sinks
  set earliest 1e9
  set latest -1e9
  set latest_iterm ""
  foreach iterm $sinks {
    set arrival [get_property [iterm_pin $iterm] arrival_max_rise]
    set earliest [expr {min($earliest, $arrival)}]
    if {$arrival > $latest} {
      set latest $arrival
      set latest_iterm $iterm
    }
  }
  foreach child $children {
    lassign [subtree_span $child] child_earliest child_latest child_iterm
    set earliest [expr {min($earliest, $child_earliest)}]
    if {$child_latest > $latest} {
      set latest $child_latest
      set latest_iterm $child_iterm
    }
  }
  dict set span [$net getName] [list $earliest $latest $children]
  return [list $earliest $latest $latest_iterm]
}

# The scripts before and after the edits of each round keep the parasitics current: the placement
# estimate after the tree, the incremental global route after it.
proc balance_clock_arrivals {clock window default_master rounds prefix {before_edits {}} {after_edits {estimate_parasitics -placement}}} {
  set block [ord::get_db_block]
  set root [[$block findBTerm $clock] getNet]
  set inserted 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set span {}
    lassign [subtree_span $root] earliest latest
    set low [expr {$latest - $window}]
    puts [format "%s round %d: registers %.3f to %.3f ns" $clock $round $earliest $latest]
    if {$earliest >= $low} break

    set chosen {}
    set blocked {}
    set queue [lindex [dict get $span [$root getName]] 2]
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      lassign [dict get $span [$net getName]] net_earliest net_latest children
      if {$net_earliest >= $low} continue
      set driver [net_driver $net]
      set master $default_master
      set stage 0.15
      if {$driver ne ""} {
        set driver_master [[$driver getInst] getMaster]
        set input [[$driver getInst] findITerm A]
        if {[string match *buf* [$driver_master getName]] && $input ne "NULL"} {
          set master [$driver_master getName]
          set stage [expr {[get_property [iterm_pin $driver] arrival_max_rise] - \
                           [get_property [iterm_pin $input] arrival_max_rise]}]
        }
      }
      if {$net_latest + $stage <= $latest} {
        lappend chosen [list $net $master $driver [clock_net_loads $net]]
        continue
      }
      lappend queue {*}$children

      # Registers hung directly on a net that also feeds buffers are delayed on their own.
      set direct {}
      set direct_earliest 1e9
      set direct_latest -1e9
      foreach iterm [lindex [clock_tree_children $net] 1] {
        set arrival [get_property [iterm_pin $iterm] arrival_max_rise]
        lappend direct $iterm
        set direct_earliest [expr {min($direct_earliest, $arrival)}]
        set direct_latest [expr {max($direct_latest, $arrival)}]
      }
      if {$direct_earliest >= $low} continue
      if {[llength $children] && $direct_latest + $stage <= $latest} {
        lappend chosen [list $net $master $driver $direct]
      } else {
        lappend blocked [list $direct_earliest $direct_latest $stage [$net getName]]
      }
    }
    if {![llength $chosen]} {
      foreach entry [lrange [lsort -real -index 0 $blocked] 0 4] {
        puts [format "  held: %.3f to %.3f ns, stage %.3f ns, %s" {*}$entry]
      }
      break
    }

    uplevel #0 $before_edits
    foreach entry $chosen {
      lassign $entry net master driver loads
      if {$driver ne ""} {
        lassign [[$driver getInst] getLocation] x y
      } else {
        lassign [[lindex $loads 0] getAvgXY] found x y
      }
      incr inserted
      insert_net_buffer $net $loads $master ${prefix}_$inserted $x $y
    }
    puts "$clock round $round: [llength $chosen] nets delayed"
    uplevel #0 $after_edits
  }
  return $inserted
}

# LATE BRANCHES
# Balancing on the placement estimate leaves delay buffers that the routed estimate may not need,
# and a branch that holds them can become the latest one, which then sets the insertion delay.
# While the latest register is over the target, the delay buffer nearest to it on its path is
# taken out. Only a buffer beside its own driver is taken, so that no wire gets longer.
proc latest_clock_sink {net} {
  set span {}
  lassign [subtree_span $net] earliest latest iterm
  return [list $latest $iterm]
}

proc padding_buffer_on_path {iterm distance} {
  set block [ord::get_db_block]
  set limit [expr {$distance * [$block getDbUnitsPerMicron]}]
  set net [$iterm getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
    set upstream [net_driver $net]
    if {$upstream eq "" || ![regexp {^(clock_balance|route_balance|delaybuf)_} [$inst getName]]} continue
    lassign [$inst getLocation] x y
    lassign [[$upstream getInst] getLocation] upstream_x upstream_y
    if {abs($x - $upstream_x) + abs($y - $upstream_y) <= $limit} {
      return $inst
    }
  }
}

# True when a macro's signal and clock pins lie on its low edge rather than its high one.
proc macro_pins_low {inst} {
  set box [$inst getBBox]
  set pin_y {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {SIGNAL CLOCK}} {
      lappend pin_y [[$iterm getBBox] yMin]
    }
  }
  expr {[tcl::mathfunc::min {*}$pin_y] - [$box yMin] < [$box yMax] - [tcl::mathfunc::max {*}$pin_y]}
}

proc remove_clock_buffer {inst} {
  set input [$inst findITerm A]
  set output [$inst findITerm X]
  set input_net [$input getNet]
  set output_net [$output getNet]
  set loads [clock_net_loads $output_net]
  $input disconnect
  $output disconnect
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}

# Takes the delay buffers that stand beside their driver off the latest register's path, one a
# round, until none is left on that path or the rounds are spent. There is no arrival target to
# stop at, since a few picoseconds of route change would then decide how many buffers stay, and
# each one that stays is padding that the balancing then adds to every other branch.
proc shorten_late_branches {clock distance rounds {before_edits {}} {after_edits {estimate_parasitics -placement}}} {
  set block [ord::get_db_block]
  set root [[$block findBTerm $clock] getNet]
  set removed 0
  for {set round 1} {$round <= $rounds} {incr round} {
    lassign [latest_clock_sink $root] latest iterm
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    puts [format "%s latest register %.3f ns, %s" $clock $latest $pin]
    set inst [padding_buffer_on_path $iterm $distance]
    if {$inst eq ""} {
      puts "  no delay buffer beside its driver on the path"
      break
    }
    puts "  removed [$inst getName]"
    uplevel #0 $before_edits
    remove_clock_buffer $inst
    incr removed
    uplevel #0 $after_edits
  }
  lassign [latest_clock_sink $root] latest iterm
  puts [format "%s latest register %.3f ns after %d removals" $clock $latest $removed]
  return $removed
}
