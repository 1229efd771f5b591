# A second cell on the net of the first input port in the list, as a repair
# that split the pin net would leave it.
set block [ord::get_db_block]
foreach port [lsort [lmap bterm [$block getBTerms] {$bterm getName}]] {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [llength [$net getITerms]] != 1} continue
  set buffer [[lindex [$net getITerms] 0] getInst]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] port_case_load]
  # The net is dont_touch, which stops a connection, and is marked again after.
  $net setDoNotTouch 0
  [$inst findITerm A] connect $net
  $net setDoNotTouch 1
  lassign [$buffer getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts "Port case: inverter port_case_load added on the net of $port"
  break
}
