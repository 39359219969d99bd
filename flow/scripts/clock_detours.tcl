set checkpoint $::env(DETOUR_DB)
source flow/scripts/open.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit_um $::env(DETOUR_LIMIT)
set limit [expr {$limit_um * $dbu}]

# GUIDES AGAINST PINS
# A clock net whose global-route guides reach far beyond the box of its pins runs round an
# obstacle, mostly a macro, and its far sinks arrive late.
set found {}
set clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set guides [$net getGuides]
  if {![llength $guides]} continue
  incr clock_nets
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] placed x y
    if {$placed} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  if {[llength $xs] < 2} continue
  set pin_box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  set guide_box $pin_box
  set layers {}
  foreach guide $guides {
    set box [$guide getBox]
    lassign $guide_box x0 y0 x1 y1
    set guide_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    dict incr layers [[$guide getLayer] getName]
  }
  lassign $pin_box px0 py0 px1 py1
  lassign $guide_box gx0 gy0 gx1 gy1
  set beyond [expr {max($px0 - $gx0, $gx1 - $px1, $py0 - $gy0, $gy1 - $py1)}]
  if {$beyond > $limit} {
    lappend found [list $beyond $net $pin_box $guide_box $layers]
  }
}
if {!$clock_nets} {
  error "no clock net of [file tail $checkpoint] has global-route guides"
}

# REPORT
proc microns {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign $box x0 y0 x1 y1
  return [format "%.0f,%.0f-%.0f,%.0f" [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
            [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}
foreach entry [lsort -real -decreasing -index 0 $found] {
  lassign $entry beyond net pin_box guide_box layers
  set driver [net_driver $net]
  set driver_name [expr {$driver eq "" ? "port" : [[$driver getInst] getName]}]
  puts [format "%6.1f um  %s  pins %s  guides %s  driver %s  guides by layer %s" [expr {$beyond / double($dbu)}] \
          [$net getName] [microns $pin_box] [microns $guide_box] $driver_name $layers]
}
puts [format "clock nets with guides: %d, beyond their pins' box by more than %.0f um: %d" \
        $clock_nets $limit_um [llength $found]]
