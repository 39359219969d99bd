set checkpoint placed.odb
# Reports are in the functional mode, the main mode of sign-off.
set ::env(SIGNOFF_MODE) func
source flow/scripts/open.tcl
estimate_parasitics -placement
set report [open $out/place_report.txt w]

# AREA
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  dict incr counts [$master getName]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts $report [format "instances          %d" [llength [$block getInsts]]]
puts $report [format "core_area_um2      %.0f" $core_area]
puts $report [format "macro_area_um2     %.0f" $macro_area]
puts $report [format "cell_area_um2      %.0f" $cell_area]
puts $report [format "utilization_pct    %.1f" [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]

# TIMING BY CLOCK
foreach {corner side} {slow max fast min} {
  foreach clock {core_clk fabric_clk} {
    set worst 1e9
    set total 0.0
    set ends [find_timing_paths -path_delay $side -corner $corner -to [get_clocks $clock] \
                -group_path_count 1000000 -endpoint_path_count 1]
    foreach end $ends {
      set slack [sta::time_sta_ui [$end slack]]
      set worst [expr {min($worst, $slack)}]
      if {$slack < 0} {
        set total [expr {$total + $slack}]
      }
    }
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    puts $report [format "%-5s %-6s %-11s wns %8.3f  tns %10.3f  endpoints %d" $check $corner $clock $worst $total [llength $ends]]
  }
}
sta::redirect_string_begin
check_setup -unconstrained_endpoints
set unconstrained [sta::redirect_string_end]
if {![regexp {There are (\d+) unconstrained} $unconstrained -> count]} {
  set count 0
}
puts $report "unconstrained endpoints $count"

# CELLS
puts $report "\ncell counts"
foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
  puts $report [format "  %-36s %6d" $name $count]
}
close $report

report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $out/place_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $out/place_hold_paths.txt
