set checkpoint $::env(CHECK_DB)
# The checks judge the design in the functional mode, as sign-off does.
set ::env(SIGNOFF_MODE) func
source flow/scripts/open.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set failures {}

# UNCONSTRAINED ENDPOINTS
# The scan ports are false in functional mode, where they carry nothing, so the scan outputs and
# the scan input of each chain's first flop alone may show.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_messages [sta::redirect_string_end]
puts -nonewline $setup_messages
set chain_heads 0
foreach line [split $setup_messages "\n"] {
  set line [string trim $line]
  if {$line eq "" || [regexp {^Warning: There are \d+ unconstrained endpoints\.$} $line] || [string match {scan_out\[*\]} $line]} continue
  if {[string match */SCD $line] && [incr chain_heads] <= $scan_chains} continue
  lappend failures "check_setup: $line"
}
# MACROS
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    lappend failures "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "$name is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    lassign $first name_a ax0 ay0 ax1 ay1
    lassign $second name_b bx0 by0 bx1 by1
    if {[string compare $name_a $name_b] >= 0} continue
    if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
      lappend failures "$name_a overlaps $name_b"
    }
  }
}

# DRIVERS
# A scan chain that ends on a flop without an output net hangs it on the tied scan_out net, which
# then has two drivers.
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    }
  }
  if {$drivers > 1} {
    lappend failures "net [$net getName] has $drivers drivers"
  }
}

# SUPPLY PINS
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "$net grid: $message"
  }
}

foreach failure $failures {
  puts "FAIL: $failure"
}
if {[llength $failures]} {
  error "[llength $failures] flow check(s) failed"
}
puts "flow checks passed: [llength $macros] macros, constraints complete, supplies connected"
