source flow/config.tcl
set views $::env(VIEW_OUT)
set step $::env(LIBERTY_STEP)
set figures_file $views/check/flat_$::env(VIEW_CORNER).txt

# Clocked ports by interface. The resets are asynchronous and bounded by set_max_delay, the scan
# ports carry nothing in functional mode, and test_mode and scan_en are constant there, so none of
# them has a register timing figure to compare.
set interfaces {
  core_clk   {tok_* ref_in* ref_out* part_* hdr_*}
  fabric_clk {spill_* refill_*}
}
set not_compared {core_rst_n fabric_rst_n scan_in* scan_out* scan_en test_mode}

# Setup and hold figures of an input are its constraints against the clock pin, and the output
# figure is the clock-to-output delay, all with zero port delays and no uncertainty or derate,
# which is how the model is written.
proc port_figures {interfaces periods} {
  set figures {}
  dict for {clock patterns} $interfaces {
    set period [dict get $periods $clock]
    foreach port [get_ports $patterns] {
      set name [get_full_name $port]
      foreach edge {rise fall} {
        if {[get_property $port direction] eq "input"} {
          foreach {kind side} {setup max hold min} {
            set ends [find_timing_paths -${edge}_from $port -path_delay $side -sort_by_slack \
                        -group_path_count 1 -endpoint_path_count 1]
            if {![llength $ends]} continue
            set slack [sta::time_sta_ui [[lindex $ends 0] slack]]
            set value [expr {$kind eq "setup" ? $period - $slack : -$slack}]
            lappend figures [list $kind $name $edge [format %.5f $value]]
          }
        } else {
          foreach {kind side} {output max output_min min} {
            set ends [find_timing_paths -${edge}_to $port -path_delay $side -sort_by_slack \
                        -group_path_count 1 -endpoint_path_count 1]
            if {![llength $ends]} continue
            set slack [sta::time_sta_ui [[lindex $ends 0] slack]]
            set value [expr {$kind eq "output" ? $period - $slack : $slack}]
            lappend figures [list $kind $name $edge [format %.5f $value]]
          }
        }
      }
    }
  }
  return $figures
}

proc zero_port_delays {interfaces} {
  dict for {clock patterns} $interfaces {
    foreach port [get_ports $patterns] {
      if {[get_property $port direction] eq "input"} {
        set_input_delay 0.0 -clock $clock $port
      } else {
        set_output_delay 0.0 -clock $clock $port
      }
    }
  }
}

if {$step eq "flat"} {
  # FLAT BLOCK
  set_thread_count $::env(VIEW_THREADS)
  source flow/scripts/views_libraries.tcl
  read_db $::env(VIEW_DB)/final.odb
  read_sdc $views/tenc.sdc
  set_propagated_clock [all_clocks]
  sta::redirect_string_begin
  set status [catch {read_spef $views/tenc_$corner.spef} message]
  set messages [sta::redirect_string_end]
  if {$status || [regexp -nocase {warning|error} $messages]} {
    puts "FAIL tenc_$corner.spef does not match the database: $message $messages"
    exit 1
  }
  unset_timing_derate
  set periods {}
  foreach clock [all_clocks] {
    set_clock_uncertainty 0.0 $clock
    dict set periods [get_full_name $clock] [get_property $clock period]
  }
  zero_port_delays $interfaces

  set figures [port_figures $interfaces $periods]
  file mkdir $views/check
  set stream [open $figures_file w]
  puts $stream [list periods $periods]
  foreach figure $figures {
    puts $stream $figure
  }
  close $stream
  puts "flat block, $corner: [llength $figures] figures"
  exit 0
}

# MODEL
# The model is instantiated in a top of its own with the block's ports, as the chip top uses it.
set model_file $views/tenc_$::env(VIEW_CORNER).lib
set stream [open $model_file]
set model_text [read $stream]
close $stream
if {[info exists ::env(LIBERTY_CASE)]} {
  source $::env(LIBERTY_CASE)
}
file mkdir $views/check
set model_copy $views/check/model_$::env(VIEW_CORNER).lib
set stream [open $model_copy w]
puts -nonewline $stream $model_text
close $stream

set stream [open $views/tenc.v]
set netlist [read $stream 100000]
close $stream
set declarations [regexp -all -inline -line {^ (input|output) (\[\d+:\d+\] )?(\w+);$} $netlist]
set ports {}
set connections {}
set body ""
foreach {line direction range name} $declarations {
  lappend ports $name
  lappend connections ".$name\($name\)"
  append body "  $direction $range$name;\n"
}
set wrapper $views/check/model_top.v
set stream [open $wrapper w]
puts $stream "module tenc_model_top ([join $ports {, }]);"
puts -nonewline $stream $body
puts $stream "  tenc u_tenc ([join $connections {, }]);"
puts $stream "endmodule"
close $stream

read_liberty $model_copy
read_verilog $wrapper
link_design tenc_model_top

set stream [open $figures_file]
gets $stream line
set periods [lindex $line 1]
set flat {}
while {[gets $stream line] >= 0} {
  lassign $line kind name edge value
  dict set flat "$kind $name $edge" $value
}
close $stream

# The model carries the block's clock insertion delay as clock tree path arcs, which count only
# for a propagated clock.
dict for {clock period} $periods {
  create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
zero_port_delays $interfaces
set_load 0.020 [all_outputs]

set model {}
foreach figure [port_figures $interfaces $periods] {
  lassign $figure kind name edge value
  dict set model "$kind $name $edge" $value
}

set timed {}
foreach key [dict keys $flat] {
  dict set timed [lindex $key 1] 1
}
set silent {}
dict for {clock patterns} $interfaces {
  foreach port [get_ports $patterns] {
    if {![dict exists $timed [get_full_name $port]]} {
      lappend silent [get_full_name $port]
    }
  }
}
set unlisted {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set listed [dict exists $periods $name]
  foreach pattern [concat {*}[dict values $interfaces] $not_compared] {
    if {[string match $pattern $name]} {
      set listed 1
    }
  }
  if {!$listed} {
    lappend unlisted $name
  }
}

# COMPARISON
# Setup and hold come from the same paths and must agree to the picosecond. A clock-to-output
# delay is read from a table at the load, so it may differ by 10 ps. The model holds only the
# latest clock-to-output delay, which the chip top also uses for hold, so the earliest arrival may
# lie before it by at most the 0.1 ns of hold margin that the integration notes ask the chip top
# to keep on paths from these outputs.
set tolerance {setup 0.001 hold 0.001 output 0.010 output_min 0.100}
set failures 0
set largest {}
foreach key [lsort -unique [concat [dict keys $flat] [dict keys $model]]] {
  lassign $key kind name edge
  set compared_kind [expr {$kind eq "output_min" ? "output" : $kind}]
  set model_key "$compared_kind $name $edge"
  if {![dict exists $flat $key]} {
    puts "FAIL $kind $name $edge: the model has an arc that the flat block has no path for"
    incr failures
    continue
  }
  if {![dict exists $model $model_key]} {
    puts "FAIL $kind $name $edge: the model has no arc, the flat block gives [dict get $flat $key] ns"
    incr failures
    continue
  }
  set difference [expr {[dict get $model $model_key] - [dict get $flat $key]}]
  if {$kind eq "output_min"} {
    set off [expr {max(0.0, $difference)}]
  } else {
    set off [expr {abs($difference)}]
  }
  if {![dict exists $largest $kind] || $off > [lindex [dict get $largest $kind] 0]} {
    dict set largest $kind [list $off $name $edge [dict get $model $model_key] [dict get $flat $key]]
  }
  if {$off > [dict get $tolerance $kind]} {
    puts [format "FAIL %s %s %s: model %.4f ns, flat block %.4f ns" $kind $name $edge \
            [dict get $model $model_key] [dict get $flat $key]]
    incr failures
  }
}
dict for {kind entry} $largest {
  lassign $entry off name edge model_value flat_value
  puts [format "%s: largest difference at %s %s, model %.4f ns against %.4f ns, %.1f ps (tolerance %.0f ps)" \
          $kind $name $edge $model_value $flat_value [expr {$off * 1000}] [expr {[dict get $tolerance $kind] * 1000}]]
}
puts "not compared: $not_compared"
foreach name $silent {
  puts "FAIL $name: no path in the flat block"
  incr failures
}
foreach name $unlisted {
  puts "FAIL $name: in no interface and not among the ports left out"
  incr failures
}
if {[dict size $flat] == 0 || $failures} {
  puts "FAIL tenc_$::env(VIEW_CORNER).lib: $failures of [dict size $flat] figures differ"
  exit 1
}
puts "PASS tenc_$::env(VIEW_CORNER).lib: [dict size $flat] figures agree with the flat block"
