# The buffer of the first output port in the list made an inverter.
set block [ord::get_db_block]
foreach port [lsort [lmap bterm [$block getBTerms] {$bterm getName}]] {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "OUTPUT" || [llength [$net getITerms]] != 1} continue
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
  $inst swapMaster [[ord::get_db] findMaster INVx2_ASAP7_75t_R]
  puts "Port case: buffer [$inst getName] of $port made an inverter"
  break
}
