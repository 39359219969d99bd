source flow/config.tcl
set views $::env(VIEW_OUT)
foreach lib $libs(slow) {
  read_liberty $lib
}
read_verilog $views/tenc.v
link_design tenc

# READ ALONE
# A fresh session with only the kit's views and the netlist, as the chip top has them. Any message
# at all fails, since an unmatched name is only a warning.
sta::redirect_string_begin
set status [catch {read_sdc $views/tenc.sdc} message]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$status} {
  puts "FAIL tenc.sdc does not read alone: $message"
  exit 1
}
if {[string trim $messages] ne ""} {
  puts "FAIL tenc.sdc reads alone with messages"
  exit 1
}

# ROUND TRIP
# Written again from this session, the constraints must come out line for line as they went in,
# so nothing was dropped or matched to other objects.
set again $views/tenc_again.sdc
write_sdc -no_timestamp -digits 4 $again
set lines {}
foreach file [list $views/tenc.sdc $again] {
  set stream [open $file]
  lappend lines [lrange [split [read $stream] \n] 3 end]
  close $stream
}
file delete $again
if {[lindex $lines 0] ne [lindex $lines 1]} {
  set index 0
  foreach one [lindex $lines 0] other [lindex $lines 1] {
    if {$one ne $other} break
    incr index
  }
  puts "FAIL tenc.sdc written again differs at line [expr {$index + 4}]: '$one' against '$other'"
  exit 1
}
puts "PASS tenc.sdc reads alone on the netlist, [llength [all_clocks]] clocks, and writes back unchanged"
