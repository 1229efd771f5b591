# A hold cell with its tag stripped and a plain name, so that only its master
# marks it.
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match HB* [[$inst getMaster] getName]]} continue
  if {[odb::dbStringProperty_find $inst hold_cause] eq "NULL"} continue
  foreach tag {hold_cause hold_mode hold_stage} {
    set property [odb::dbStringProperty_find $inst $tag]
    if {$property ne "NULL"} { odb::dbProperty_destroy $property }
  }
  $inst rename stripped_hold_cell
  break
}
