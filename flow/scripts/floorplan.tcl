source flow/scripts/open.tcl

# OUTLINE
set core_llx $core_margin_x
set core_lly $core_margin_y
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_urx + $core_margin_x}] [expr {$core_ury + $core_margin_y}]] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]

# TRACKS
# The platform's tracks miss the cells' pin grid, so Metal1 to Metal5 get the cells' own pitches.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# MACROS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc macro_by_role {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro pattern $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Each row is flush with the core's east edge, so the Metal1 rails leave no sliver beside it.
proc put_macro {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list [snap $x 0.005] [snap $y 0.005]] -orientation $orient -exact
}

dict for {row patterns} $macro_roles {
  set role_insts($row) {}
  foreach pattern $patterns {
    lappend role_insts($row) [macro_by_role $pattern]
  }
}
set placed [concat {*}[lmap row [dict keys $macro_roles] {set role_insts($row)}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [lsearch -exact $placed $inst] < 0} {
    error "macro [$inst getName] has no place in the floorplan"
  }
}

lassign [macro_size [lindex $role_insts(north) 0]] wide_width wide_height
lassign [macro_size [lindex $role_insts(copy1) 0]] narrow_width narrow_height
set stack_height [expr {2 * $narrow_height + $stack_gap}]
set band_height [expr {($core_height - 2 * $wide_height - $stack_height) / 2}]

# north row, pins south, flush with the north and east edges
set x [expr {$core_urx - 3 * $wide_width - 2 * $channel_north}]
set north_channels {}
foreach inst $role_insts(north) {
  put_macro $inst $x [expr {$core_ury - $wide_height}] R0
  set x [expr {$x + $wide_width}]
  lappend north_channels [list $x [expr {$x + $channel_north}]]
  set x [expr {$x + $channel_north}]
}
set north_channels [lrange $north_channels 0 1]

# south row, pins north, flush with the south and east edges
set x [expr {$core_urx - 3 * $wide_width - 2 * $channel_south}]
set south_channels {}
foreach inst $role_insts(south) {
  put_macro $inst $x $core_lly MX
  set x [expr {$x + $wide_width}]
  lappend south_channels [list $x [expr {$x + $channel_south}]]
  set x [expr {$x + $channel_south}]
}
set south_channels [lrange $south_channels 0 1]

# middle row: bank 3, the update table over copy 0, copy 1
set middle_bottom [expr {$core_lly + [snap [expr {$wide_height + $band_height}] 3.78]}]
set middle_top [expr {$middle_bottom + $stack_height}]
set middle_channel [expr {($core_width - $west_gap - $wide_width - 2 * $narrow_width) / 2}]
set x [expr {$core_llx + $west_gap}]
put_macro [lindex $role_insts(middle) 0] $x [expr {$middle_top - $wide_height}] MX
set x [expr {$x + $wide_width + $middle_channel}]
lassign $role_insts(stack) update_table copy0
put_macro $copy0 $x $middle_bottom R0
put_macro $update_table $x [expr {$middle_top - $narrow_height}] MX
set x [expr {$x + $narrow_width + $middle_channel}]
put_macro [lindex $role_insts(copy1) 0] [expr {min($x, $core_urx - $narrow_width)}] $middle_bottom R0

foreach inst $placed {
  $inst setPlacementStatus FIRM
}

# ROWS
# Rows are cut around each macro, so that the Metal1 rails never run over the macros' own Metal1.
# A row piece narrower than the TopMetal1 strap pitch might miss both supplies' straps, so it goes.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width [expr {$strap_pitch + $strap_width}]

# KEEP-OUTS
# A hard placement blockage around each macro keeps cells off its pin edge and the stack gap.
foreach inst $placed {
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $halo, round($core_llx * $dbu))}] [expr {max([$box yMin] - $halo, round($core_lly * $dbu))}] \
    [expr {min([$box xMax] + $halo, round($core_urx * $dbu))}] [expr {min([$box yMax] + $halo, round($core_ury * $dbu))}]
}

# PINS
set band_north [list [expr {$middle_top}] [expr {$core_ury - $wide_height}]]
set band_south [list [expr {$core_lly + $wide_height}] [expr {$middle_bottom}]]
set middle_row [list $middle_bottom $middle_top]

proc edge_region {edge range} {
  return [format "%s:%.2f-%.2f" $edge [lindex $range 0] [lindex $range 1]]
}
proc port_list {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

set_io_pin_constraint -pin_names [port_list {core_clk core_rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_out[0] scan_out[1] scan_out[2] scan_out[3]}] \
  -region [edge_region top [lindex $north_channels 0]]
set_io_pin_constraint -pin_names [port_list {fabric_clk fabric_rst_n scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}] \
  -region [edge_region top [lindex $north_channels 1]]
set_io_pin_constraint -pin_names [port_list {ref_in*}] -region [edge_region left $band_north]
set_io_pin_constraint -pin_names [port_list {tok_*}] -region [edge_region left $middle_row]
set_io_pin_constraint -pin_names [port_list {ref_out*}] -region [edge_region right $band_north]
set_io_pin_constraint -pin_names [port_list {part_* hdr_*}] -region [edge_region right $band_south]
set_io_pin_constraint -pin_names [port_list {spill_*}] -region [edge_region bottom [lindex $south_channels 0]]
set_io_pin_constraint -pin_names [port_list {refill_*}] -region [edge_region bottom [lindex $south_channels 1]]
place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4} -min_distance 0.96

# NETLIST CLEAN-UP
# ABC's buffers are removed here and the placer's repair sizes what is needed.
remove_buffers

# REPORTS
set floorplan_report [open $out/floorplan_macros.txt w]
foreach inst $placed {
  set box [$inst getBBox]
  puts $floorplan_report [format "%-48s %-34s %-3s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
puts $floorplan_report [format "band_north %.2f band_south %.2f middle_channel %.2f" \
  [expr {[lindex $band_north 1] - [lindex $band_north 0]}] [expr {[lindex $band_south 1] - [lindex $band_south 0]}] $middle_channel]
close $floorplan_report

write_db $out/floorplan.odb
