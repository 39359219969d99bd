# Writes, for every routed signal and clock net of a database, its wire length on each layer in
# database units and its cut count on each via layer, for flow/rc/fit_rc.py.
# Usage: RC_DB=<routed.odb> RC_LENGTHS=<out.csv> openroad -exit -no_init flow/rc/route_lengths.tcl
read_db $::env(RC_DB)
set tech [ord::get_db_tech]
set stream [open $::env(RC_LENGTHS) w]
set names {}
foreach layer [$tech getLayers] {
  lappend names [$layer getName]
}
puts $stream "net,[join $names ,]"
set count 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  puts $stream "[$net getName],[join [drt::route_layer_lengths $wire] ,]"
  incr count
}
close $stream
if {$count == 0} {
  error "no routed nets in $::env(RC_DB)"
}
puts "routed nets written: $count"
