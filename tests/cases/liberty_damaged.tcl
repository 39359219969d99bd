# Three arcs moved as a model written from other parasitics or an older netlist would have them:
# the setup of tok_valid 0.3 ns shorter, the hold of refill_tvalid 0.2 ns shorter and the
# clock-to-output delay of part_valid 0.5 ns earlier.
proc shift_arc {pin timing_type delta} {
  global model_text
  set pin_start [string first "pin(\"$pin\")" $model_text]
  set next_pin [string first "pin(\"" $model_text [expr {$pin_start + 1}]]
  set start [string first "timing_type : $timing_type;" $model_text $pin_start]
  set end [string first "\n      \}" $model_text $start]
  if {$pin_start < 0 || $start < 0 || $end < 0 || ($next_pin >= 0 && $start > $next_pin)} {
    error "the model has no $timing_type arc on $pin"
  }
  set group [string range $model_text $start $end]
  set shifted ""
  while {[regexp -indices {values\("([^"]*)"\)} $group -> range]} {
    lassign $range first last
    set values [string range $group $first $last]
    regexp {(\w+)\([^)]*\) \{[^\{]*$} [string range $group 0 $first] -> table
    if {![string match *transition $table]} {
      set numbers {}
      foreach value [split $values ,] {
        lappend numbers [format %.5f [expr {[string trim $value] + $delta}]]
      }
      set values [join $numbers ,]
    }
    append shifted [string range $group 0 [expr {$first - 1}]] $values
    set group [string range $group [expr {$last + 1}] end]
  }
  append shifted $group
  set model_text [string replace $model_text $start $end $shifted]
}

shift_arc tok_valid setup_rising -0.3
shift_arc refill_tvalid hold_rising -0.2
shift_arc part_valid rising_edge -0.5
