# A macro clock pin cut from its clock buffer.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $::env(LAYOUT_REPLAY_MACRO)} continue
  [$inst findITerm clk] disconnect
  break
}
