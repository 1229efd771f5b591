# A functional-pass hold buffer cut off from its driver, so that no path
# reaches it.
foreach inst [[ord::get_db_block] getInsts] {
  set tag [odb::dbStringProperty_find $inst hold_mode]
  if {$tag eq "NULL" || [$tag getValue] ne "func"} continue
  [$inst findITerm A] disconnect
  break
}
