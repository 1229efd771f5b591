# DETAILED ROUTE TO A CLEAN LAYOUT
# The router's last whole-layout step can leave violations that its
# iterations did not show: after one hold ECO it left 3,101 M1 spacing
# faults at patches near the rails, which a second run of the router cleared.
# So the route is run again while its report lists violations, at most three
# times, and a violation left stops the stage.
#
# An open pin that outlasts the three passes lies in a knot of wires that the
# router loads as sound and keeps. In the compact layout with a 2.7 um M5
# grid, a hold buffer went beside the one that an earlier session had put on
# the same scan input, with their pins interleaved under M2 tracks that wires
# of other nets held, and every pass left the same M1 pin open. So the wires
# of the signal nets near each open are taken out, clock nets apart, and the
# router gets one more pass, which a run that closes within three never
# reaches.
proc violation_count {report} {
  if {![file exists $report]} { return 0 }
  set channel [open $report]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}

# Boxes of the open violations of a report, in um.
proc open_boxes {report} {
  set boxes {}
  set type ""
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    regexp {^violation type:\s*(\S+)} $line -> type
    if {$type eq "Open" && [regexp {bbox = \( (\S+), (\S+) \) - \( (\S+), (\S+) \)} $line -> x0 y0 x1 y1]} {
      lappend boxes [list $x0 $y0 $x1 $y1]
    }
  }
  close $channel
  return $boxes
}

# Signal nets with a wire shape in a box grown by the margins, in um.
proc nets_near {boxes margin_x margin_y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set windows {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend windows [list [expr {round(($x0 - $margin_x) * $dbu)}] [expr {round(($y0 - $margin_y) * $dbu)}] \
      [expr {round(($x1 + $margin_x) * $dbu)}] [expr {round(($y1 + $margin_y) * $dbu)}]]
  }
  set nets {}
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$net getWire] eq "NULL"} continue
    $iterator begin [$net getWire]
    set near 0
    while {!$near && [$iterator next $shape]} {
      foreach window $windows {
        lassign $window x0 y0 x1 y1
        if {[$shape xMax] >= $x0 && [$shape xMin] <= $x1 && [$shape yMax] >= $y0 && [$shape yMin] <= $y1} {
          set near 1
          break
        }
      }
    }
    if {$near} { lappend nets $net }
  }
  return $nets
}

proc route_clean {report} {
  for {set pass 1} {$pass <= 3} {incr pass} {
    file delete $report
    detailed_route -output_drc $report -or_seed $::env(OR_SEED) -verbose 1
    set count [violation_count $report]
    if {$count == 0} { return }
    puts "Route: pass $pass left $count violations"
  }

  # OPEN PINS
  # Nets within half a um along the row and one row up or down.
  set opens [open_boxes $report]
  if {[llength $opens] > 0} {
    set nets [nets_near $opens 0.5 0.27]
    foreach net $nets {
      odb::dbWire_destroy [$net getWire]
    }
    set names [lmap net $nets { $net getName }]
    puts "Route: [llength $opens] open pins left, the wires of [llength $nets] nets near them taken out: $names"
    file delete $report
    detailed_route -output_drc $report -or_seed $::env(OR_SEED) -verbose 1
    set count [violation_count $report]
    if {$count == 0} { return }
    puts "Route: pass 4 left $count violations"
  }
  error "Route: FAIL $count violations left after the last pass, listed in $report"
}
