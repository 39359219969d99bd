# INPUTS
set build $::env(BUILD_DIR)
foreach file {final.odb synth.v cts.log grt.log eco.log} {
  if {![file readable $build/$file]} {
    error "$build/$file is not readable"
  }
}

# REPAIR LOGS
# Each stage runs one hold repair, which either inserts cells or finds nothing to do.
puts [format "%-6s %10s %10s %10s %9s  %s" stage endpoints wns_ns tns_ns inserted first_endpoint]
set logged 0
foreach stage {cts grt eco} {
  set stream [open $build/$stage.log]
  set text [read $stream]
  close $stream
  if {[regexp {Found (\d+) endpoints with hold violations\.\s*\n.*?\n-+\n\s+0 \|[^|]*\|[^|]*\|[^|]*\|[^|]*\|\s*(\S+)\s*\|\s*(\S+)\s*\|\s*(\S+)} \
         $text -> endpoints wns tns endpoint] && [regexp {Inserted (\d+) hold buffers} $text -> inserted]} {
    puts [format "%-6s %10d %10.3f %10.3f %9d  %s" $stage $endpoints $wns $tns $inserted $endpoint]
    incr logged $inserted
  } elseif {[regexp {No hold violations} $text]} {
    puts [format "%-6s %10d %10s %10s %9d" $stage 0 - - 0]
  } else {
    error "$build/$stage.log: no hold repair found"
  }
}
puts "inserted by the three repairs: $logged"

# DESIGN
# The SDC is left in the flow's own mode, the mode in which the three repairs inserted the cells.
set checkpoint final.odb
set ::clock_tree_built 1
source flow/scripts/open.tcl
# The two clocks are asynchronous, and the warning that they share no period would repeat with
# every path search below.
suppress_message STA 1010
puts "mode $::env(SIGNOFF_MODE)"
# A fast-corner extraction can be given, since the final database carries no parasitics of its own.
if {[info exists ::env(HOLD_SPEF)]} {
  if {![file readable $::env(HOLD_SPEF)]} {
    error "$::env(HOLD_SPEF) is not readable"
  }
  read_spef -corner fast $::env(HOLD_SPEF)
  puts "parasitics: $::env(HOLD_SPEF), fast corner"
} else {
  estimate_parasitics -placement
  puts "parasitics: placement estimate"
}
set block [ord::get_db_block]

# HOLD CELLS
# Classed as the size report classes them, so that the count here is its count.
source flow/scripts/cell_kinds.tcl
set synthesized [synthesized_cells $build/synth.v]
set hold [dict create]
set masters [dict create]
foreach inst [$block getInsts] {
  if {[cell_kind $inst $synthesized] ne "hold"} continue
  dict set hold [$inst getName] $inst
  dict incr masters [[$inst getMaster] getName]
}
if {![dict size $hold]} {
  error "no hold cells in $build/final.odb"
}

# CHAINS
# A chain is a hold cell driven by other logic together with every hold cell that it drives, in
# series or branched.
proc cell_pin {inst output} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
    if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no signal [expr {$output ? {output} : {input}}]"
}

set roots {}
set children [dict create]
dict for {name inst} $hold {
  set driver [net_driver [[cell_pin $inst 0] getNet]]
  if {$driver ne "" && [dict exists $hold [[$driver getInst] getName]]} {
    dict lappend children [[$driver getInst] getName] $name
  } else {
    lappend roots $name
  }
}

set chain_cells [dict create]
set chain_depth [dict create]
foreach root $roots {
  set cells 0
  set depth 0
  set level [list $root]
  while {[llength $level]} {
    incr depth
    incr cells [llength $level]
    set next {}
    foreach name $level {
      if {[dict exists $children $name]} {
        lappend next {*}[dict get $children $name]
      }
    }
    set level $next
  }
  dict set chain_cells $root $cells
  dict set chain_depth $root $depth
}
set counted [tcl::mathop::+ {*}[dict values $chain_cells]]
if {$counted != [dict size $hold]} {
  error "chains hold $counted cells of [dict size $hold]; some hold cells drive each other in a loop"
}

# CLOCK PATHS
# The tree cells from a clock pin up to its port, nearest first, each as {name gate}.
proc clock_path {net} {
  global clock_paths
  set key [$net getName]
  if {[info exists clock_paths($key)]} {
    return $clock_paths($key)
  }
  set driver [net_driver $net]
  if {$driver eq ""} {
    set ports [$net getBTerms]
    if {![llength $ports]} {
      error "clock net [$net getName] has no driver"
    }
    set path [list [list [[lindex $ports 0] getName] 0]]
  } else {
    set inst [$driver getInst]
    set gate [string match *lgcp* [[$inst getMaster] getName]]
    set input [$inst findITerm [expr {$gate ? "CLK" : "A"}]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      error "clock tree cell [$inst getName] ([[$inst getMaster] getName]) has no clock input"
    }
    set path [linsert [clock_path [$input getNet]] 0 [list [$inst getName] $gate]]
  }
  set clock_paths($key) $path
  return $path
}

proc gate_name {name} {
  return [regsub {\.u_cell$} [string map {\\ {}} $name] {}]
}

# Nearest gate above a clock pin, or the clock port for an ungated pin
proc clock_group {path} {
  foreach entry $path {
    lassign $entry name gate
    if {$gate} {
      return [gate_name $name]
    }
  }
  return "ungated [lindex $path end 0]"
}

proc pin_clock_path {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[get_full_name $pin] is on no clock net"
  }
  return [clock_path [$iterm getNet]]
}

# Registers behind each gate
set registers [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match *lgcp* [$master getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      dict incr registers [clock_group [clock_path [$iterm getNet]]]
    }
  }
}

# CLOCK ARRIVALS
# Rise arrival at a clock pin at the fast corner, early or late, from the clock edge
proc fast_clock_arrival {pin side} {
  global fast_arrivals
  set key "[get_full_name $pin] $side"
  if {[info exists fast_arrivals($key)]} {
    return $fast_arrivals($key)
  }
  set found ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ fast \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
      set time [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
      set found [expr {$found eq "" ? $time : ($side eq "min" ? min($found, $time) : max($found, $time))}]
    }
  }
  $paths finish
  if {$found eq ""} {
    error "[get_full_name $pin] has no fast clock arrival"
  }
  set fast_arrivals($key) [sta::time_sta_ui $found]
  return $fast_arrivals($key)
}

proc launch_clock_pin {pin} {
  set edges [[lindex [$pin vertices] 0] in_edge_iterator]
  set clock_pin ""
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "Reg Clk to Q"} {
      set clock_pin [$edge from_pin]
    }
  }
  $edges finish
  if {$clock_pin eq ""} {
    error "startpoint [get_full_name $pin] has no clock to output arc"
  }
  return $clock_pin
}

proc unit_of {name} {
  if {[regexp {^([^.]+)\.} $name -> unit]} {
    return $unit
  }
  return top
}

proc pin_kind {pin} {
  if {[string first / [get_full_name $pin]] < 0} {
    return "output port"
  }
  set iterm [sta::sta_to_db_pin $pin]
  set master [[$iterm getInst] getMaster]
  regsub {\[\d+\]$} [[$iterm getMTerm] getName] {} port
  if {[$master isBlock]} {
    return "SRAM $port"
  }
  if {[string match *lgcp* [$master getName]]} {
    return "clock gate $port"
  }
  if {[$master isSequential]} {
    return "register $port"
  }
  return "logic $port"
}

# Launch and capture clocks of a hold path: their groups, fast arrivals and shared tree cells
proc path_clocks {end} {
  set start [get_property $end startpoint]
  if {[string first / [get_full_name $start]] < 0} {
    set launch_group "input port"
    set launch_path {}
    set launch [get_property [lindex [get_property $end points] 0] arrival]
  } else {
    set clock_pin [launch_clock_pin $start]
    set launch_path [pin_clock_path $clock_pin]
    set launch_group [clock_group $launch_path]
    set launch [fast_clock_arrival $clock_pin min]
  }
  set target [$end target_clk_path]
  if {$target eq "NULL"} {
    error "hold check at [get_full_name [$end pin]] has no capture clock"
  }
  set capture_pin [$target pin]
  if {[string first / [get_full_name [$end pin]]] < 0} {
    set capture_group "output port"
    set capture_path {}
    set capture [sta::time_sta_ui [$target arrival]]
    set derate 0.0
  } else {
    set capture_path [pin_clock_path $capture_pin]
    set capture_group [clock_group $capture_path]
    set capture [fast_clock_arrival $capture_pin max]
    set derate [expr {$capture - [fast_clock_arrival $capture_pin min]}]
  }

  set shared 0
  foreach a [lrange [lreverse $launch_path] 1 end] b [lrange [lreverse $capture_path] 1 end] {
    if {$a eq "" || $a ne $b} break
    incr shared
  }

  if {$launch_group eq "input port"} {
    set relation "input port to register"
  } elseif {$capture_group eq "output port"} {
    set relation "register to output port"
  } elseif {$launch_group eq $capture_group} {
    set relation [expr {[string match ungated* $capture_group] ? "ungated to ungated" : "within one gate"}]
  } elseif {[string match ungated* $launch_group]} {
    set relation "ungated to gated"
  } elseif {[string match ungated* $capture_group]} {
    set relation "gated to ungated"
  } else {
    set relation "gate to another gate"
  }
  set margin [sta::time_sta_ui [$end margin]]
  set penalty [expr {[sta::time_sta_ui [$end data_required_time]] - $margin - $launch}]
  return [dict create launch_group $launch_group capture_group $capture_group relation $relation \
            launch $launch capture $capture derate $derate shared $shared margin $margin penalty $penalty]
}

# WORST PATH OF EACH CHAIN
set chains {}
set untimed {}
foreach root $roots {
  set output [cell_pin [dict get $hold $root] 1]
  set ends [find_timing_paths -through [iterm_pin $output] -path_delay min -corner fast]
  if {![llength $ends]} {
    lappend untimed $root
    continue
  }
  set end [lindex $ends 0]

  set first ""
  set last ""
  foreach point [get_property $end points] {
    if {[regexp {^([^/]+)/} [get_full_name [get_property $point pin]] -> cell] && [dict exists $hold $cell]} {
      if {$first eq ""} {
        set first [get_property $point arrival]
      }
      set last [get_property $point arrival]
    }
  }
  if {$first eq ""} {
    error "the worst path through $root does not pass $root"
  }

  set end_name [get_full_name [$end pin]]
  set start_name [get_full_name [get_property $end startpoint]]
  set chain [path_clocks $end]
  dict set chain root $root
  dict set chain cells [dict get $chain_cells $root]
  dict set chain depth [dict get $chain_depth $root]
  dict set chain end $end_name
  dict set chain start $start_name
  dict set chain kind [pin_kind [$end pin]]
  dict set chain unit [unit_of $end_name]
  dict set chain launch_unit [expr {[string first / $start_name] < 0 ? "port" : [unit_of $start_name]}]
  dict set chain capture_clock [get_name [get_property $end endpoint_clock]]
  dict set chain delay [expr {$last - $first}]
  dict set chain slack [sta::time_sta_ui [$end slack]]
  lappend chains $chain
}

# TABLES
proc table {title key_names key_script} {
  global chains
  set fields {skew derate penalty margin delay}
  set count [dict create]
  set cells [dict create]
  foreach chain $chains {
    set key [apply [list chain $key_script] $chain]
    dict set chain skew [expr {[dict get $chain capture] - [dict get $chain launch]}]
    if {![dict exists $count $key]} {
      foreach field $fields {
        set sum($key,$field) 0.0
      }
    }
    dict incr count $key
    dict incr cells $key [dict get $chain cells]
    foreach field $fields {
      set sum($key,$field) [expr {$sum($key,$field) + [dict get $chain $field]}]
    }
  }
  puts "\n$title"
  puts [format "%-64s %7s %7s %8s %8s %8s %8s %8s" $key_names chains cells skew derate penalty hold delay]
  foreach {key total} [lsort -stride 2 -index 1 -integer -decreasing $cells] {
    set number [dict get $count $key]
    set line [format "%-64s %7d %7d" $key $number $total]
    foreach field $fields {
      append line [format " %8.3f" [expr {$sum($key,$field) / $number}]]
    }
    puts $line
  }
}

puts "\nhold cells: [dict size $hold] in [llength $roots] chains"
dict for {master count} $masters {
  puts [format "  %-28s %6d" $master $count]
}
if {$counted != $logged} {
  puts "note: the repair logs count $logged inserted, the database holds $counted"
}
puts "chains without a hold path at the fast corner: [llength $untimed] [lrange $untimed 0 9]"
puts "Each chain is timed on the worst hold path through its first cell at the fast corner. Times are"
puts "in ns and each is the mean over the chains of a row. The skew is the late capture clock less the"
puts "early launch clock, and derate is the late less the early arrival at the capture pin. The penalty"
puts "is the clock term of the check (skew, uncertainty and pessimism removal, from the port's arrival"
puts "for an input port), hold is the library hold time and delay is the chain's own delay on that path."
puts "Tree counts the clock tree cells below the port that launch and capture share."

table "BY CELLS IN THE CHAIN" "cells in series, in all" {
  format "%2d, %2d" [dict get $chain depth] [dict get $chain cells]
}
table "BY ENDPOINT UNIT AND CAPTURE CLOCK" "unit, clock" {
  format "%s, %s" [dict get $chain unit] [dict get $chain capture_clock]
}
table "BY ENDPOINT PIN" "pin" {
  dict get $chain kind
}
table "BY CLOCK GATING OF LAUNCH AND CAPTURE" "launch to capture" {
  dict get $chain relation
}
table "BY ENDPOINT PIN AND CLOCK GATING" "pin, launch to capture" {
  format "%s, %s" [dict get $chain kind] [dict get $chain relation]
}
table "BY CAPTURE GATE" "gate" {
  dict get $chain capture_group
}
table "BY LAUNCH GATE" "gate" {
  dict get $chain launch_group
}
table "BY UNIT OF LAUNCH AND CAPTURE" "launch unit to capture unit" {
  format "%s to %s" [dict get $chain launch_unit] [dict get $chain unit]
}
table "BY CLOCK SKEW" "late capture less early launch" {
  set low [expr {0.05 * floor(([dict get $chain capture] - [dict get $chain launch]) / 0.05)}]
  format "%+.2f to %+.2f" $low [expr {$low + 0.05}]
}
table "BY SHARED CLOCK TREE CELLS" "tree cells common to launch and capture" {
  format "%2d" [dict get $chain shared]
}

# EVERY HOLD ENDPOINT
# The worst hold path of every endpoint, so that the chains of each class can be set against the
# paths that could have needed one.
set endpoints [dict create]
set endpoint_shared [dict create]
set endpoint_penalty [dict create]
foreach end [find_timing_paths -path_delay min -corner fast -group_path_count 1000000 -endpoint_path_count 1] {
  set clocks [path_clocks $end]
  set key [format "%s, %s" [pin_kind [$end pin]] [dict get $clocks relation]]
  if {![dict exists $endpoints $key]} {
    dict set endpoint_penalty $key 0.0
  }
  dict incr endpoints $key
  dict incr endpoint_shared $key [dict get $clocks shared]
  dict set endpoint_penalty $key [expr {[dict get $endpoint_penalty $key] + [dict get $clocks penalty]}]
}
if {![dict size $endpoints]} {
  error "no hold endpoints at the fast corner"
}
set chain_cells_by_key [dict create]
foreach chain $chains {
  set key [format "%s, %s" [dict get $chain kind] [dict get $chain relation]]
  dict incr chain_cells_by_key $key [dict get $chain cells]
}
puts "\nENDPOINTS BY CLOCK GATING"
puts [format "%-64s %9s %6s %8s %7s %12s" "pin, launch to capture" endpoints tree penalty cells cells_per_100]
foreach {key number} [lsort -stride 2 -index 1 -integer -decreasing $endpoints] {
  set cell_count [expr {[dict exists $chain_cells_by_key $key] ? [dict get $chain_cells_by_key $key] : 0}]
  puts [format "%-64s %9d %6.1f %8.3f %7d %12.1f" $key $number [expr {double([dict get $endpoint_shared $key]) / $number}] \
          [expr {[dict get $endpoint_penalty $key] / $number}] $cell_count [expr {100.0 * $cell_count / $number}]]
}

# REGISTERS BEHIND EACH GATE
puts "\nREGISTERS AND CHAINS BY CAPTURE GATE"
puts [format "%-64s %9s %7s %7s %12s" gate registers chains cells cells_per_100]
set chains_by_group [dict create]
set cells_by_group [dict create]
foreach chain $chains {
  dict incr chains_by_group [dict get $chain capture_group]
  dict incr cells_by_group [dict get $chain capture_group] [dict get $chain cells]
}
foreach group [lsort [dict keys $registers]] {
  set count [dict get $registers $group]
  set chain_count [expr {[dict exists $chains_by_group $group] ? [dict get $chains_by_group $group] : 0}]
  set cell_count [expr {[dict exists $cells_by_group $group] ? [dict get $cells_by_group $group] : 0}]
  puts [format "%-64s %9d %7d %7d %12.1f" $group $count $chain_count $cell_count [expr {100.0 * $cell_count / $count}]]
}

# CHAINS
puts "\nCHAINS"
puts [format "%-10s %5s %8s %8s %8s %8s %8s %8s %4s  %-22s %-34s %-34s %s" root cells capture launch penalty hold delay \
        slack tree relation capture_gate launch_gate "endpoint <- startpoint"]
foreach chain [lsort -command {apply {{a b} {expr {[dict get $b cells] - [dict get $a cells]}}}} $chains] {
  dict with chain {
    puts [format "%-10s %5d %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %4d  %-22s %-34s %-34s %s <- %s" $root $cells $capture \
            $launch $penalty $margin $delay $slack $shared $relation $capture_group $launch_group $end $start]
  }
}
