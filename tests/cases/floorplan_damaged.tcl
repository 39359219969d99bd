# Copy 0 turned to face north and the update table lowered onto it, as a wrong floorplan would leave them.
lassign [dict get $macro_roles stack] update_pattern copy_pattern
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match $copy_pattern [string map {\\ {}} [$inst getName]]]} {
    set copy_box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    $inst setLocation [$copy_box xMin] [$copy_box yMin]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match $update_pattern [string map {\\ {}} [$inst getName]]]} {
    $inst setPlacementStatus PLACED
    $inst setLocation [[$inst getBBox] xMin] [$copy_box yMax]
  }
}
