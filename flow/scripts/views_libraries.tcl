# The kit names the fast SRAM views at -55 C and the fast cells at -40 C, so the SRAM suffix is
# mapped apart from the cells' own corner name.
set corner $::env(VIEW_CORNER)
set sram_corner [string map {fast_1p32V_m40C fast_1p32V_m55C} $corner]
set corner_libs [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib]
foreach sram [list $sram_2p $sram_1p] {
  lappend corner_libs $kit_dir/sg13g2_sram/lib/${sram}_$sram_corner.lib
}
foreach lib $corner_libs {
  if {![file readable $lib]} {
    error "no Liberty file $lib for corner $corner"
  }
  read_liberty $lib
}
