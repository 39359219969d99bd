set picture_db placed
if {[info exists ::env(PICTURE_DB)]} {
  set picture_db $::env(PICTURE_DB)
}
read_db $::env(BUILD_DIR)/$picture_db.odb
set block [ord::get_db_block]

# UNITS
# Groups of units in the order of the data flow. A cell that none can claim is drawn grey.
set units {
  ingest_count {u_ingest* g_count*}
  search       {u_search*}
  prob_store   {u_prob_store*}
  packer_queues {u_packer* u_spill_queue* u_refill_even* u_refill_odd* u_refill_port*}
  encoders_output {g_encoder* u_output* u_header*}
  through_bus  {u_ref_pipe*}
}

proc unit_of_name {name} {
  global units
  foreach {group patterns} $units {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $group
      }
    }
  }
  return ""
}

# Synthesis names most gates anew, so such a gate takes the unit that most of its neighbours on
# nets of up to 16 pins have, in two passes.
set unit_of {}
foreach inst [$block getInsts] {
  dict set unit_of $inst [unit_of_name [$inst getName]]
}
for {set pass 0} {$pass < 2} {incr pass} {
  set found {}
  foreach inst [$block getInsts] {
    if {[dict get $unit_of $inst] ne "" || [[$inst getMaster] isBlock]} continue
    set votes {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} continue
      foreach other [$net getITerms] {
        set unit [dict get $unit_of [$other getInst]]
        if {$unit ne ""} {
          dict incr votes $unit
        }
      }
    }
    if {[dict size $votes]} {
      dict set found $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    }
  }
  set unit_of [dict merge $unit_of $found]
}

set out [open $::env(BUILD_DIR)/${picture_db}_units.txt w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match *fill* [$master getName]]} continue
  set unit [dict get $unit_of $inst]
  if {[$master isBlock]} {
    set unit macro
  } elseif {$unit eq ""} {
    set unit other
  }
  set box [$inst getBBox]
  puts $out "$unit [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
