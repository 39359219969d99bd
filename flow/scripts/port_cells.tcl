# DATABASE
read_db $::env(BUILD_DIR)/final.odb
if {[info exists ::env(PORT_CELLS_CASE)]} {
  source $::env(PORT_CELLS_CASE)
}

# CELLS ON EACH PORT NET
# Antenna diodes don't count as the port's cell.
set inputs 0
set delay_inputs 0
set diode_inputs 0
set shared {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    error "[$bterm getName] has no net"
  }
  set cells {}
  set diodes 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[string match sg13g2_antenna* [$master getName]]} {
      incr diodes
      continue
    }
    lappend cells [$master getName]
  }
  if {[llength $cells] != 1} {
    lappend shared "[$bterm getName] ([join $cells { }])"
    continue
  }
  if {[$bterm getIoType] ne "INPUT"} continue
  incr inputs
  if {[string match *dlygate* [lindex $cells 0]]} {
    incr delay_inputs
  }
  if {$diodes > 0} {
    incr diode_inputs
  }
}

puts "signal inputs $inputs: $delay_inputs behind a delay cell, $diode_inputs with antenna diodes"
if {[llength $shared] > 0} {
  puts "FAIL ports without one cell of their own: [join $shared {, }]"
  exit 1
}
puts "PASS every signal port connects to one cell of its own"
