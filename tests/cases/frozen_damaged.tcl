# One macro, one pin and one TopMetal1 strap of the drop moved, as a floorplan run again or a grid
# built again on other rows would leave them.
set source $::env(BUILD_DIR)/final.odb
read_db $source
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} break
}
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 10 * $dbu}] $y
puts "macro [$inst getName] moved 10 um east"

set port [$block findBTerm tok_valid]
set bpin [lindex [$port getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set shift [expr {round(1.92 * $dbu)}]
odb::dbBox_create $bpin $layer [$box xMin] [expr {[$box yMin] + $shift}] [$box xMax] [expr {[$box yMax] + $shift}]
odb::dbBox_destroy $box
puts "pin tok_valid moved 1.92 um north on [$layer getName]"

set strap ""
foreach swire [[$block findNet VDD] getSWires] {
  foreach sbox [$swire getWires] {
    if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "TopMetal1"} {
      set strap $sbox
      break
    }
  }
  if {$strap ne ""} break
}
set shift [expr {round(2.28 * $dbu)}]
odb::dbSBox_create $swire [$strap getTechLayer] [expr {[$strap xMin] + $shift}] [$strap yMin] \
  [expr {[$strap xMax] + $shift}] [$strap yMax] [$strap getWireShapeType]
odb::dbSBox_destroy $strap
puts "one VDD strap on TopMetal1 moved 2.28 um east"

write_db $::env(BUILD_DIR)/frozen_damaged.odb
