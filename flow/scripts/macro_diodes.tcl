# SRAM ANTENNA DIODES
# The kit's antenna rule counts a diode or driver only from the metal layer at which it joins a
# gate, and it counts the SRAM's own wiring to its input gates (up to 41% of the rule).
# check_antennas weighs neither so, and can pass a net into an SRAM input that breaks the rule in
# the GDS. A diode that the router joins to the pin on Metal1 or Metal2 keeps every later layer of
# the net out of the ratio, whatever route the net takes. So before global routing each SRAM input
# driven by logic gets a diode placed beside its pin, just outside the macro's placement blockage,
# and each gate that an SRAM output drives gets one beside it. An input driven by a tie cell has
# the tie cell's diffusion beside it already (one tie cell per SRAM pin) and gets none. Clock
# inputs count as inputs. Detailed placement then puts the diodes on the nearest free sites.
#
# Repair after the first global route splits some of these nets: a buffer beside a slow SRAM pin,
# a hold cell or a repair buffer takes the pin or the gate away from its diode. A second pass
# before antenna repair gives a diode to each such pin or gate that has neither a diode nor a
# driver on its net within macro_diode_reach.
# Sourced by grt.tcl after open.tcl (net_driver), with antenna_diode, macro_halo and
# macro_diode_loads set; add_macro_diodes
# runs one pass.

set macro_diode_reach 40.0             ;# um, pin centre to diode or driver pin centre, Manhattan

set diode_master [[ord::get_db] findMaster $antenna_diode]
if {$diode_master eq "NULL"} {
  error "antenna diode $antenna_diode is in none of the libraries read"
}
set diode_count 0

proc macro_diode_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A pin is covered when a diode or a driver other than an SRAM sits on its net within the reach.
proc macro_diode_covered {iterm reach} {
  lassign [macro_diode_center $iterm] x y
  foreach other [[$iterm getNet] getITerms] {
    if {$other eq $iterm} continue
    set master [[$other getInst] getMaster]
    if {[$master isBlock]} continue
    if {[$master getName] ne $::antenna_diode && ![$other isOutputSignal]} continue
    lassign [macro_diode_center $other] ox oy
    if {abs($ox - $x) + abs($oy - $y) <= $reach} {
      return 1
    }
  }
  return 0
}

# pass 1 places a diode at every pin it serves; pass 2 only where the pin is not covered.
proc add_macro_diodes {pass} {
  global diode_master diode_count
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set width [$diode_master getWidth]
  set height [$diode_master getHeight]
  set halo [expr {round($::macro_halo * $dbu)}]
  set reach [expr {round($::macro_diode_reach * $dbu)}]
  set targets {}
  set inputs 0
  set loads 0
  set tied 0
  set covered 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[macro_pins_low $inst]} {
      set row_y [expr {[$box yMin] - $halo - $height}]
    } else {
      set row_y [expr {[$box yMax] + $halo}]
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set io [[$iterm getMTerm] getIoType]
      set places {}
      if {$io eq "INPUT"} {
        set driver [net_driver $net]
        if {$driver ne "" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
          incr tied
          continue
        }
        if {$pass > 1 && [macro_diode_covered $iterm $reach]} {
          incr covered
          continue
        }
        set pin_box [$iterm getBBox]
        lappend places [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - $width / 2}] $row_y
        incr inputs
      } elseif {$io eq "OUTPUT" && $::macro_diode_loads} {
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} continue
          set load_master [[$load getInst] getMaster]
          if {[$load_master isBlock] || [$load_master getName] eq $::antenna_diode} continue
          if {$pass > 1 && [macro_diode_covered $load $reach]} {
            incr covered
            continue
          }
          set load_box [[$load getInst] getBBox]
          lappend places [$load_box xMax] [$load_box yMin]
          incr loads
        }
      }
      foreach {x y} $places {
        set name macro_diode_$diode_count
        incr diode_count
        set diode [odb::dbInst_create $block $diode_master $name]
        if {$diode eq "NULL"} {
          error "could not create $name"
        }
        [$diode findITerm A] connect $net
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        lappend targets $name $x $y
      }
    }
  }
  puts "macro diodes, pass $pass: $inputs beside SRAM inputs, $loads beside gates that SRAMs drive,\
        $covered covered already, $tied tied inputs without"
  global_connect
  detailed_placement
  check_placement -verbose

  # How far detailed placement put each new diode from the place it was given (lower left corner).
  set moves {}
  foreach {name x y} $targets {
    set location [[$block findInst $name] getLocation]
    lappend moves [list [expr {(abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)) / double($dbu)}] $name]
  }
  set moves [lsort -real -decreasing -index 0 $moves]
  if {[llength $moves]} {
    set total 0.0
    foreach move $moves {
      set total [expr {$total + [lindex $move 0]}]
    }
    puts [format "macro diodes, pass %d, moved by detailed placement: mean %.1f um, worst %.1f um (%s)" \
            $pass [expr {$total / [llength $moves]}] {*}[lindex $moves 0]]
  }
}
