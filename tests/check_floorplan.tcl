source flow/config.tcl
set out $::env(BUILD_DIR)
define_corners slow
foreach lib $libs(slow) {
  read_liberty -corner slow $lib
}
read_db $out/placed.odb
read_sdc constraints/tenc.sdc
if {[info exists ::env(FLOORPLAN_CASE)]} {
  source $::env(FLOORPLAN_CASE)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source tests/results.tcl

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# UTILIZATION
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set macro_area 0.0
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set free_area [expr {$core_area - $macro_area}]
set utilization [expr {100.0 * ($cell_area + $tree_allowance) / $free_area}]
puts [format "placed utilization %.1f%% before the clock tree" [expr {100.0 * $cell_area / $free_area}]]
result [expr {abs($utilization - $target_utilization) <= 3.0}] \
  [format "utilization with the tree allowance %.1f%% within 3 points of %.0f%%" $utilization $target_utilization]

# The outline floor is the logic below which a 2:1 core gets narrower than the south row.
set row_width [expr {3 * [um [[[ord::get_db] findMaster $sram_2p] getWidth]] + 2 * $channel_south}]
set floor_area [expr {($row_width * $row_width / 2.0 - $macro_area) * $target_utilization / 100.0}]
result [expr {$cell_area >= $floor_area}] [format "placed logic %.0f um2 above the outline floor of %.0f um2" $cell_area $floor_area]
set aspect [expr {double([$core dx]) / [$core dy]}]
result [expr {$aspect >= 1.9 && $aspect <= 2.2}] [format "core aspect %.2f is about 2:1 east-west" $aspect]
result [expr {abs([um [$core dx]] - $core_width) < 0.01 && abs([um [$core dy]] - $core_height) < 0.01}] \
  [format "core %.2f x %.2f um as set" [um [$core dx]] [um [$core dy]]]

# MACRO ROWS AND ORIENTATIONS
proc role_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [plain [$inst getName]]]} {
      lappend found $inst
    }
  }
  return $found
}
set expected_orient {north R0 middle MX stack {MX R0} copy1 R0 south MX}
set role_count 0
dict for {row patterns} $macro_roles {
  set previous_x -1
  foreach pattern $patterns orient [lrepeat [llength $patterns] [dict get $expected_orient $row]] {
    if {$row eq "stack"} {
      set orient [lindex [dict get $expected_orient stack] [lsearch -exact $patterns $pattern]]
    }
    set found [role_macro $pattern]
    result [expr {[llength $found] == 1}] "macro $pattern found once"
    if {[llength $found] != 1} continue
    incr role_count
    set inst [lindex $found 0]
    set box [$inst getBBox]
    result [expr {[$inst getOrient] eq $orient}] "[plain [$inst getName]] is $orient, is [$inst getOrient]"
    if {$row in {north south}} {
      result [expr {[$box xMin] > $previous_x}] "[plain [$inst getName]] lies east of the one before it"
      set previous_x [$box xMin]
    }
    set role_box($pattern) $box
  }
}
result [expr {$role_count == [llength $macros]}] "all [llength $macros] macros have a role"
foreach pattern [dict get $macro_roles north] {
  if {[info exists role_box($pattern)]} {
    result [expr {[$role_box($pattern) yMax] == [$core yMax]}] "$pattern is flush with the north edge"
  }
}
foreach pattern [dict get $macro_roles south] {
  if {[info exists role_box($pattern)]} {
    result [expr {[$role_box($pattern) yMin] == [$core yMin]}] "$pattern is flush with the south edge"
  }
}

# STACK GAP
lassign [dict get $macro_roles stack] update_pattern copy_pattern
if {[info exists role_box($update_pattern)] && [info exists role_box($copy_pattern)]} {
  set gap [um [expr {[$role_box($update_pattern) yMin] - [$role_box($copy_pattern) yMax]}]]
  result [expr {$gap >= 2.0}] [format "update table stands %.3f um above copy 0 (at least 2 um)" $gap]
  result [expr {[$role_box($update_pattern) xMin] == [$role_box($copy_pattern) xMin]}] "update table and copy 0 are aligned"
}

# KEEP-OUTS
set halo [expr {round($macro_halo * $dbu)}]
set blocked 0
foreach inst $macros {
  set box [$inst getBBox]
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] <= max([$box xMin] - $halo, [$core xMin]) && [$area yMin] <= max([$box yMin] - $halo, [$core yMin]) &&
        [$area xMax] >= min([$box xMax] + $halo, [$core xMax]) && [$area yMax] >= min([$box yMax] + $halo, [$core yMax])} {
      set covered 1
    }
  }
  incr blocked $covered
}
result [expr {$blocked == [llength $macros]}] "$blocked of [llength $macros] macros have a keep-out of $macro_halo um"
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set cell [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo &&
        [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
      incr intruders
    }
  }
}
result [expr {$intruders == 0}] "$intruders cells inside a macro keep-out"

# PIN SIDES
set die [$block getDieArea]
set sides [dict create north $north_pins west $west_pins east $east_pins south $south_pins]
set misplaced {}
set placed_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set side ""
  dict for {edge patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set side $edge
      }
    }
  }
  set box [$bterm getBBox]
  set actual ""
  if {[$box yMax] == [$die yMax]} { set actual north }
  if {[$box yMin] == [$die yMin]} { set actual south }
  if {[$box xMin] == [$die xMin]} { set actual west }
  if {[$box xMax] == [$die xMax]} { set actual east }
  if {$side eq "" || $side ne $actual} {
    lappend misplaced "$name ($actual, wants $side)"
  } else {
    incr placed_pins
  }
}
result [expr {[llength $misplaced] == 0}] "$placed_pins signal pins on their edges [lrange $misplaced 0 4]"

# ROUTING LAYERS
set tech [ord::get_db_tech]
result [expr {$max_route_layer eq "TopMetal1" && $min_route_layer eq "Metal2"}] "settings route signals on $min_route_layer to $max_route_layer"
set min_layer [$block getMinRoutingLayer]
set max_layer [$block getMaxRoutingLayer]
result [expr {$min_layer == [[$tech findLayer Metal2] getRoutingLevel] && $max_layer == [[$tech findLayer TopMetal1] getRoutingLevel]}] \
  "database routing levels $min_layer to $max_layer"
set top_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2"} {
        incr top_shapes
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "TopMetal2"} {
        incr top_shapes
      }
    }
  }
}
result [expr {$top_shapes == 0}] "$top_shapes shapes or pins on TopMetal2"
set supply_pins 0
foreach net {VDD VSS} {
  foreach bpin [[$block findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "TopMetal1"} {
        incr supply_pins
      }
    }
  }
}
result [expr {$supply_pins > 0}] "$supply_pins supply pin shapes on TopMetal1"

# SCAN CHAINS
result [expr {$scan_chains == 8 && $core_chains == 7}] "settings ask for $scan_chains chains, $core_chains on core_clk"
set fabric_flops {}
foreach cell [all_registers -clock [get_clocks fabric_clk] -cells] {
  dict set fabric_flops [get_full_name $cell] 1
}
# Repair may put buffers on the chain, so the trace walks through them.
proc scan_load {net} {
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    set inst [$iterm getInst]
    if {$pin eq "SCD"} {
      return $inst
    }
    if {$pin eq "A" && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set found [scan_load [[$inst findITerm X] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}
proc port_load {net} {
  set ports [lmap bterm [$net getBTerms] {$bterm getName}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "A" && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend ports {*}[port_load [[$inst findITerm X] getNet]]
    }
  }
  return $ports
}
# Repair buffers the scan enable too, so its nets are traced back through buffers to the port.
proc from_port {net port} {
  global port_nets
  if {$net eq "NULL"} {
    return 0
  }
  set name [$net getName]
  if {[dict exists $port_nets $name]} {
    return [dict get $port_nets $name]
  }
  set found [expr {$port in [lmap bterm [$net getBTerms] {$bterm getName}]}]
  foreach iterm [$net getITerms] {
    if {$found || ![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set found [from_port [[$inst findITerm A] getNet] $port]
    }
  }
  dict set port_nets $name $found
  return $found
}
set port_nets {}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    incr scan_flops
    if {![from_port [[$inst findITerm SCE] getNet] scan_en]} {
      result 0 "[plain [$inst getName]] has its scan enable on scan_en"
    }
  }
}
set stitched 0
for {set index 0} {$index < 8} {incr index} {
  set inst [scan_load [[$block findBTerm "scan_in\[$index\]"] getNet]]
  set length 0
  set fabric 0
  set last ""
  while {$inst ne ""} {
    incr length
    incr fabric [dict exists $fabric_flops [plain [$inst getName]]]
    set last $inst
    set inst [scan_load [[$inst findITerm Q] getNet]]
  }
  set domain_ok [expr {$index == 7 ? $fabric == $length : $fabric == 0}]
  set end_ok [expr {$last ne "" && "scan_out\[$index\]" in [port_load [[$last findITerm Q] getNet]]}]
  result [expr {$length > 0 && $domain_ok && $end_ok}] "chain $index: $length flops, $fabric on fabric_clk, ends at scan_out\[$index\]"
  if {$last ne ""} {
    result [expr {![string match *first_stage* [$last getName]]}] "chain $index does not end on a synchronizer first stage"
  }
  incr stitched $length
}
result [expr {$stitched == $scan_flops}] "$stitched of $scan_flops scan flops stitched"

summary
