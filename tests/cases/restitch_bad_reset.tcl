# Chain 0 ends on an egress FIFO entry flop, which reset does not clear. It trades places with
# the old end, so every chain keeps its length.
set end [lindex $::restitch_chains 0 end]
set found 0
for {set chain 0} {$chain < [llength $::restitch_chains] && !$found} {incr chain} {
  set members [lindex $::restitch_chains $chain]
  for {set index 0} {$index < [llength $members]} {incr index} {
    lassign [lindex $members $index] tree name
    if {$tree eq [lindex $end 0] && [string match {u_egress*.g_entry*.entry_data*} $name]} {
      lset ::restitch_chains $chain $index $end
      lset ::restitch_chains 0 end [list $tree $name]
      set found 1
      break
    }
  }
}
if {!$found} {
  error "no egress FIFO entry flop on [lindex $end 0]"
}
