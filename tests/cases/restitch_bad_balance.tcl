# Chain 0 gives one flop to chain 1, just ahead of its end, so the two chains lie two flops apart.
set giver [lindex $::restitch_chains 0]
set taker [lindex $::restitch_chains 1]
set tree [lindex $taker end 0]
for {set index 0} {$index < [llength $giver] - 1} {incr index} {
  if {[lindex $giver $index 0] eq $tree} break
}
lset ::restitch_chains 0 [lreplace $giver $index $index]
lset ::restitch_chains 1 [linsert $taker end-1 [lindex $giver $index]]
