# SPARE CELL COUNT
# Each stage from placement on counts the spare cells of its checkpoint against the number that
# global placement put in, so a stage that removes one, or changes a gate's master, stops the
# next. The flops stay free of dont_touch, because the tree builder can't connect a dont_touch
# clock pin and repair stops at a dont_touch scan input that needs a buffer in front. Repair may
# size them up like any flop on a long scan hop.
# A spare is in use once its output reaches a pin other than a scan input, through any buffers
# that repair put on a spare flop's scan hop.
proc spare_in_use {inst} {
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
    return 0
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      set master [[$load getInst] getMaster]
      if {[regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
        set output [[$load getInst] findITerm X]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      } elseif {[[$load getMTerm] getName] ne "SCD"} {
        return 1
      }
    }
  }
  return 0
}

proc check_spares {} {
  global spare_logic spare_control_logic spare_flop
  regsub {_[0-9]+$} $spare_flop _ spare_flop_family
  set block [ord::get_db_block]
  set property [odb::dbIntProperty_find $block spare_cells]
  if {$property eq "NULL"} {
    return
  }
  set allowed [concat [dict keys $spare_logic] [dict keys $spare_control_logic] $spare_flop sg13g2_tielo sg13g2_tiehi]
  set count 0
  set used 0
  set area 0
  set by_master {}
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $allowed $master] < 0 && !([[$inst getMaster] isSequential] && [string match ${spare_flop_family}* $master])} {
      error "spare cell [$inst getName] is $master, no spare master"
    }
    if {![[$inst getMaster] isSequential] && ![$inst isDoNotTouch]} {
      error "spare cell [$inst getName] has lost its dont_touch"
    }
    incr count
    dict incr by_master $master
    set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
    if {[spare_in_use $inst]} {
      incr used
    }
  }
  if {$count != [$property getValue]} {
    error "spare cells: $count found, [$property getValue] placed"
  }
  set dbu [$block getDbUnitsPerMicron]
  puts [format "spare cells: %d, %.0f um2, %d in use" $count [expr {$area / $dbu / $dbu}] $used]
  puts "spare masters: [join [lmap {master number} $by_master {string cat $master " " $number}] {, }]"
}
