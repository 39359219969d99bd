set out $::env(BUILD_DIR)
set base_dir $::env(ECO_BASE_DIR)

# DATABASES
# The base's grid checkpoint holds its outline, rows, tracks, pins, macros, blockages and power
# grid, and its netlist after buffer removal and the scan swap, as the drop's netlist has had
# them. Its placement comes from the base's placed database. The placed database itself cannot be
# the start, because its stitched flops carry scan records that odb cannot remove.
read_db $base_dir/pdn.odb
set db [ord::get_db]
set block [ord::get_db_block]
set placed_db [odb::dbDatabase_create]
odb::read_db $placed_db $base_dir/placed.odb
set placed_block [[$placed_db getChip] getBlock]
set drop_db [odb::dbDatabase_create]
odb::read_db $drop_db $out/netlist.odb
set drop_block [[$drop_db getChip] getBlock]

proc automatic {name} {
  return [regexp {^_[0-9]+_$} $name]
}

# STRUCTURE
# Yosys numbers unnamed cells and nets in the order it writes them, so after any change in the RTL
# an equal number is a different cell. Such a cell is identified instead by its master and the
# nets on its inputs, traced back to ports and named cells (registers, clock gates, SRAMs). Equal
# labels in the two netlists mean equal logic with equal inputs.
set signatures {}

proc structure_labels {block} {
  global signatures
  array set net_label {}
  array set missing {}
  array set readers {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL"} {
      set net_label([[$bterm getNet] getName]) "port [$bterm getName]"
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[automatic $name]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net_label([[$iterm getNet] getName]) "$name/[[$iterm getMTerm] getName]"
      }
    }
  }
  set ready {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![automatic $name]} continue
    set missing($name) 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [[$iterm getNet] getName]
      if {![info exists net_label($net)]} {
        incr missing($name)
        lappend readers($net) $inst
      }
    }
    if {$missing($name) == 0} {
      lappend ready $inst
    }
  }

  set labels {}
  for {set index 0} {$index < [llength $ready]} {incr index} {
    set inst [lindex $ready $index]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend inputs "[[$iterm getMTerm] getName]=open"
      } else {
        lappend inputs "[[$iterm getMTerm] getName]=$net_label([$net getName])"
      }
    }
    set signature "[[$inst getMaster] getName] [lsort $inputs]"
    if {![dict exists $signatures $signature]} {
      dict set signatures $signature "s[dict size $signatures]"
    }
    set label [dict get $signatures $signature]
    dict lappend labels $label [$inst getName]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [[$iterm getNet] getName]
      set net_label($net) "$label/[[$iterm getMTerm] getName]"
      if {![info exists readers($net)]} continue
      foreach reader $readers($net) {
        if {[incr missing([$reader getName]) -1] == 0} {
          lappend ready $reader
        }
      }
    }
  }
  return $labels
}

proc connections {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend pins "[[$iterm getMTerm] getName]="
    } else {
      lappend pins "[[$iterm getMTerm] getName]=[$net getName]"
    }
  }
  return [lsort $pins]
}

# BASE PLACEMENT
array set placed {}
foreach inst [$placed_block getInsts] {
  if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} continue
  set placed([$inst getName]) [list [[$inst getMaster] getName] [$inst getOrient] {*}[$inst getLocation]]
}

# CLASSIFICATION
# kept maps a drop cell to the base cell whose master and place it takes
array set base_master {}
foreach inst [$block getInsts] {
  set base_master([$inst getName]) [[$inst getMaster] getName]
}
set kept {}
set by_name 0
set same_names 0
set same_masters 0
set same_connections 0
set other_masters 0
foreach inst [$drop_block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock] || ![info exists base_master($name)]} continue
  incr same_names
  if {$base_master($name) ne [[$inst getMaster] getName]} {
    if {![automatic $name]} {
      incr other_masters
    }
    continue
  }
  incr same_masters
  if {[automatic $name]} {
    if {[connections $inst] eq [connections [$block findInst $name]]} {
      incr same_connections
    }
  } elseif {[info exists placed($name)]} {
    dict set kept $name $name
    incr by_name
  }
}

set base_labels [structure_labels $block]
set drop_labels [structure_labels $drop_block]
set by_structure 0
dict for {label drop_names} $drop_labels {
  if {![dict exists $base_labels $label]} continue
  set base_names [lsort [dict get $base_labels $label]]
  foreach name [lsort $drop_names] {
    while {[llength $base_names] && ![info exists placed([lindex $base_names 0])]} {
      set base_names [lrange $base_names 1 end]
    }
    if {![llength $base_names]} break
    dict set kept $name [lindex $base_names 0]
    set base_names [lrange $base_names 1 end]
    incr by_structure
  }
}

set base_cells 0
set drop_cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    incr base_cells
  }
}
foreach inst [$drop_block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    incr drop_cells
  }
}
set placement_cells 0
foreach name [array names placed] {
  if {![info exists base_master($name)]} {
    incr placement_cells
  }
}

# NETLIST
# Every cell and signal net of the base goes, and the drop's are made in their place. The macros
# stay, because the floorplan fixed them, and so do the port nets, because destroying a net
# destroys its port.
proc signal_ports {block} {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend names [$bterm getName]
    }
  }
  return [lsort $names]
}
if {[signal_ports $drop_block] ne [signal_ports $block]} {
  error "the drop's ports differ from the base's"
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    odb::dbInst_destroy $inst
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[llength [$net getBTerms]]} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    $net rename "port_net_[[lindex [$net getBTerms] 0] getName]"
  } else {
    odb::dbNet_destroy $net
  }
}

foreach net [$drop_block getNets] {
  set bterms [$net getBTerms]
  if {[llength $bterms]} {
    set copy [[$block findBTerm [[lindex $bterms 0] getName]] getNet]
    if {$copy eq "NULL"} {
      error "port [[lindex $bterms 0] getName] has no net in the base"
    }
    $copy rename [$net getName]
  } else {
    set copy [odb::dbNet_create $block [$net getName]]
    if {$copy eq "NULL"} {
      error "net [$net getName] clashes with a supply net of the base"
    }
  }
  $copy setSigType [$net getSigType]
  foreach bterm $bterms {
    set port [$block findBTerm [$bterm getName]]
    if {[$port getNet] ne $copy} {
      $port disconnect
      $port connect $copy
    }
  }
}
foreach net [$block getNets] {
  if {[string match port_net_* [$net getName]] && ![llength [$net getITerms]]} {
    foreach bterm [$net getBTerms] {
      puts "port [$bterm getName] is not connected in the drop"
    }
  }
}

foreach inst [$drop_block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    set copy [$block findInst $name]
    if {$copy eq "NULL" || [[$copy getMaster] getName] ne $master} {
      error "macro $name of the drop is not in the base floorplan"
    }
  } elseif {[dict exists $kept $name]} {
    lassign $placed([dict get $kept $name]) master orient x y
    set copy [odb::dbInst_create $block [$db findMaster $master] $name]
    $copy setOrient $orient
    $copy setLocation $x $y
    $copy setPlacementStatus LOCKED
  } else {
    set copy [odb::dbInst_create $block [$db findMaster $master] $name]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} continue
    [$copy findITerm [[$iterm getMTerm] getName]] connect [$block findNet [[$iterm getNet] getName]]
  }
}

# SPARE CELLS
# The base's spare groups come along in their places with their tie cells, and the flops on the
# core_clk port's net, so that the drop's tree clocks them and its chains take them in again. The
# gates are fixed, and the flops are held like the kept cells, because repair may size them up.
set clock_net [[$block findBTerm core_clk] getNet]
set spare_count 0
foreach inst [$placed_block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set copy [odb::dbInst_create $block [$db findMaster [[$inst getMaster] getName]] [$inst getName]]
  $copy setOrient [$inst getOrient]
  $copy setLocation {*}[$inst getLocation]
  $copy setPlacementStatus [expr {[[$inst getMaster] isSequential] ? "LOCKED" : "FIRM"}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "CLK"} {
      [$copy findITerm CLK] connect $clock_net
    } elseif {[string match spare_*_tie_* [$net getName]]} {
      set tie_net [$block findNet [$net getName]]
      if {$tie_net eq "NULL"} {
        set tie_net [odb::dbNet_create $block [$net getName]]
      }
      [$copy findITerm $pin] connect $tie_net
    }
  }
  # A flop whose output has no net of its own would join the tied scan_out net if a chain ended
  # on it, and drive that net against the tie cell.
  if {[[$inst getMaster] isSequential]} {
    [$copy findITerm Q] connect [odb::dbNet_create $block [$inst getName]_q]
  }
  incr spare_count
}
global_connect
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_tie_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
set property [odb::dbIntProperty_find $placed_block spare_cells]
if {$property eq "NULL" || [$property getValue] != $spare_count} {
  error "$spare_count spare cells copied from the base's placement"
}
odb::dbIntProperty_create $block spare_cells $spare_count
global_connect

# REPORT
set kept_names [open $out/eco_kept.txt w]
dict for {name base_name} $kept {
  puts $kept_names [list $name $base_name]
}
close $kept_names

set added [expr {$drop_cells - [dict size $kept]}]
set removed [expr {$base_cells - [dict size $kept]}]
set report [open $out/eco_import.txt w]
foreach line [list \
  [format "%-52s %7d" "base cells, synthesized" $base_cells] \
  [format "%-52s %7d" "drop cells, synthesized" $drop_cells] \
  [format "%-52s %7d" "base names found in the drop" $same_names] \
  [format "%-52s %7d" "  with the same master" $same_masters] \
  [format "%-52s %7d" "  unnamed, with the same master and connections" $same_connections] \
  [format "%-52s %7d" "  named, with another master" $other_masters] \
  [format "%-52s %7d" "kept in place, by name" $by_name] \
  [format "%-52s %7d" "kept in place, by structure" $by_structure] \
  [format "%-52s %7d" "added, to be placed" $added] \
  [format "%-52s %7d" "removed" $removed] \
  [format "%-52s %7d" "base placement cells, made again by placement" $placement_cells] \
  [format "%-52s %7d" "spare cells kept in place" $spare_count]] {
  puts $line
  puts $report $line
}
close $report

write_db $out/import.odb
