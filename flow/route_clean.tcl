# DETAILED ROUTE TO A CLEAN LAYOUT
# The router's last whole-layout step can leave violations that its
# iterations did not show: after one hold ECO it left 3,101 M1 spacing
# faults at patches near the rails, which a second run of the router cleared.
# So the route is run again while its report lists violations, at most three
# times, and a violation left stops the stage.
proc violation_count {report} {
  if {![file exists $report]} { return 0 }
  set channel [open $report]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}

proc route_clean {report} {
  for {set pass 1} {$pass <= 3} {incr pass} {
    file delete $report
    detailed_route -output_drc $report -or_seed $::env(OR_SEED) -verbose 1
    set count [violation_count $report]
    if {$count == 0} { return }
    puts "Route: pass $pass left $count violations"
  }
  error "Route: FAIL $count violations left after three passes, listed in $report"
}
