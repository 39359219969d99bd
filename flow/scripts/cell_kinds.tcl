# SYNTHESIZED CELLS
# A cell whose name is in the synthesized netlist is logic, however the repairs sized it. The rest
# were added by the flow and are told apart by their nets: a cell on a clock net is a tree cell, a
# delay cell or a hold repair's name a hold cell, and any other buffer or inverter a repair cell.
proc synthesized_cells {netlist} {
  set synthesized [dict create]
  set stream [open $netlist]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\S+)\s*\($} $line -> master name]} {
      dict set synthesized [string map {\\ {}} $name] 1
    }
  }
  close $stream
  if {![dict size $synthesized]} {
    error "no cells read from $netlist"
  }
  return $synthesized
}

# KIND OF AN INSTANCE
# Logic added after synthesis that is no buffer or inverter is returned as unknown.
proc cell_kind {inst synthesized} {
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [$inst getName]
  set on_clock 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set on_clock 1
    }
  }
  if {[$master isBlock]} {
    return macros
  } elseif {[string match spare_* $name]} {
    return spares
  } elseif {$master_name in $::filler_cells} {
    return filler
  } elseif {[string match *antenna* $master_name]} {
    return antenna
  } elseif {[string match *tie* $master_name]} {
    return tie
  } elseif {[string match *lgcp* $master_name]} {
    return clock_gates
  } elseif {[$master isSequential]} {
    return flops
  } elseif {[dict exists $synthesized [string map {\\ {}} $name]]} {
    return logic
  } elseif {$on_clock} {
    return tree
  } elseif {[string match *dlygate* $master_name] || [string match hold* $name]} {
    return hold
  } elseif {[regexp {_(buf|inv)_\d+$} $master_name]} {
    return repair
  }
  return unknown
}
