source flow/config.tcl
set out $::env(BUILD_DIR)
set_thread_count $threads

# LIBRARIES
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $libs($corner) {
    read_liberty -corner $corner $lib
  }
}

# DESIGN
if {[info exists checkpoint]} {
  read_db $out/$checkpoint
} else {
  read_lef $tech_lef
  read_lef $stdcell_lef
  foreach lef $sram_lefs {
    read_lef $lef
  }
  read_verilog $out/synth.v
  link_design $top
}

# CONSTRAINTS
# The SDC's messages are captured so that a name matching nothing stops the flow instead of
# leaving a warning in the log.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set ::env(SIGNOFF_MODE) flow
}
set sdc_file constraints/tenc.sdc
if {[info exists ::env(SDC_FILE)]} {
  set sdc_file $::env(SDC_FILE)
}
sta::redirect_string_begin
set sdc_status [catch {read_sdc $sdc_file} sdc_error]
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
if {$sdc_status} {
  error $sdc_error
}
if {[regexp -line {^.*(not found|no valid objects).*$} $sdc_messages unmatched]} {
  error "$sdc_file: $unmatched"
}
# Wire resistance and capacitance fitted to the sign-off extraction (flow/rc/fit_rc.py). The
# platform's table gives Metal5 half its extracted capacitance and TopMetal1 none, which hid the
# long wires' load from every repair before routing.
source flow/rc/rc.tcl
