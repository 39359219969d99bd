# Spare group 30 removed, as a stage that deletes unloaded cells would. Its flops are stitched
# into the scan chains, so they stay, and the group's ties are freed from dont_touch first.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_30_* [$inst getName]] && [$inst getScanInst] eq "NULL"} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        $net setDoNotTouch 0
      }
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
