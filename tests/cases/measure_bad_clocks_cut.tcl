# A register with its clock pin cut from the tree.
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  [$inst findITerm CLK] disconnect
  break
}
