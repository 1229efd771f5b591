# A functional-pass hold buffer cut off from its driver, so that no path
# reaches it. Port buffers that hold repair sized up are passed by, because
# their pin nets are dont_touch and cannot be cut.
foreach inst [[ord::get_db_block] getInsts] {
  set tag [odb::dbStringProperty_find $inst hold_mode]
  if {$tag eq "NULL" || [$tag getValue] ne "func"} continue
  set net [[$inst findITerm A] getNet]
  if {$net ne "NULL" && [$net isDoNotTouch]} continue
  [$inst findITerm A] disconnect
  break
}
