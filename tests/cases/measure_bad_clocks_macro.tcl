# A macro clock pin cut from its clock buffer.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  [$inst findITerm clk] disconnect
  break
}
