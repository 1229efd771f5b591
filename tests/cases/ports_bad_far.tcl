# The buffer of the first input port in the list moved 30 um toward the middle
# of the core, as global placement had drawn it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach port [lsort [lmap bterm [$block getBTerms] {$bterm getName}]] {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [llength [$net getITerms]] != 1} continue
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set step [expr {round(30 * $dbu)}]
  set dx [expr {[$core xCenter] > $x ? $step : -$step}]
  $inst setLocation [expr {$x + $dx}] $y
  puts "Port case: buffer [$inst getName] of $port moved by [expr {double($dx) / $dbu}] um"
  break
}
