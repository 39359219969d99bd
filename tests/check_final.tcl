source tests/results.tcl

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# DESIGN AND PARASITICS
set checkpoint final.odb
if {[info exists ::env(CHECK_DB)]} {
  set checkpoint $::env(CHECK_DB)
}
set spef_file build/signoff/tenc/parasitics/slow_1p08V_125C.spef
if {[info exists ::env(CHECK_SPEF)]} {
  set spef_file $::env(CHECK_SPEF)
}
if {![file readable $::env(BUILD_DIR)/$checkpoint] || ![file readable $spef_file]} {
  result 0 "database $::env(BUILD_DIR)/$checkpoint and parasitics $spef_file are readable"
  summary
}
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source flow/scripts/open.tcl

# A warning while reading the parasitics means a net or pin of another database, so the clock
# figures would be computed without the wires.
sta::redirect_string_begin
set spef_status [catch {read_spef -corner slow $spef_file} spef_error]
set spef_messages [sta::redirect_string_end]
puts -nonewline $spef_messages
if {$spef_status} {
  puts $spef_error
}
result [expr {!$spef_status && ![regexp -nocase {warning|error} $spef_messages]}] "slow parasitics read from $spef_file"
if {$failures} {
  summary
}

if {[info exists ::env(FINAL_CASE)]} {
  source $::env(FINAL_CASE)
}
set block [ord::get_db_block]

# UTILIZATION
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set macro_area 0.0
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$inst isPlaced] && [$master getName] ni $filler_cells} {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
puts [format "%d placed cells, %.0f um2 of %.0f um2 outside the macros" $cell_count $cell_area [expr {$core_area - $macro_area}]]
result [expr {$utilization <= $final_utilization_max}] \
  [format "final utilization %.1f%%, %.1f points over the %.0f%% outline, at most %.0f%%" \
     $utilization [expr {$utilization - $target_utilization}] $target_utilization $final_utilization_max]

# CLOCK ARRIVALS
# The SRAM clock pins are tapped early on purpose, and a clock gate sits a tree level or more above
# its registers, so only flops are measured. The arrival property is the worst over both scenes,
# which is the slow one, because the fast scene has faster cells and no parasitics.
foreach clock {core_clk fabric_clk} {
  set sinks {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni [list $sram_2p $sram_1p]} {
      lappend sinks $pin
    }
  }

  set count 0
  set missing 0
  set total 0.0
  set earliest ""
  set latest ""
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      incr missing
      continue
    }
    incr count
    set total [expr {$total + $arrival}]
    if {$earliest eq "" || $arrival < $minimum} {
      set minimum $arrival
      set earliest [get_full_name $pin]
    }
    if {$latest eq "" || $arrival > $maximum} {
      set maximum $arrival
      set latest [get_full_name $pin]
    }
  }
  result [expr {$count > 0 && $missing == 0}] "$clock: $count flop clock pins timed, $missing without an arrival"
  if {$count == 0} continue

  puts [format "%s arrival min %.3f mean %.3f max %.3f ns, earliest %s, latest %s" \
          $clock $minimum [expr {$total / $count}] $maximum $earliest $latest]
  set skew [expr {$maximum - $minimum}]
  result [expr {$skew <= $clock_skew_max}] [format "%s skew %.3f ns at most %.2f ns" $clock $skew $clock_skew_max]
  result [expr {$maximum <= $clock_insertion_max}] \
    [format "%s insertion delay %.3f ns at most %.1f ns" $clock $maximum $clock_insertion_max]
}

summary
