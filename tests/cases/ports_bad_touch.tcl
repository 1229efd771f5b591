# The net of the last output port in the list no longer dont_touch.
set block [ord::get_db_block]
foreach port [lsort -decreasing [lmap bterm [$block getBTerms] {$bterm getName}]] {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "OUTPUT" || ![$net isDoNotTouch]} continue
  $net setDoNotTouch 0
  puts "Port case: net [$net getName] of $port no longer dont_touch"
  break
}
