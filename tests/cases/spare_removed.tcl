# Spare group 30 removed, as a stage that deletes unloaded cells would.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_30_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
