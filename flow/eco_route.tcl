# ECO ROUTING
# Only the nets that the ECO touched are routed. The router moves other wires
# to make way, so every other routed net is held for the route as a special
# net whose shapes are its own wires, and gets its own wiring back after.
source [file join [file dirname [info script]] via_pairs.tcl]

read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
set block [ord::get_db_block]

set touched [dict create]
set channel [open $::env(RESULTS_DIR)/$::env(ECO_NETS)]
foreach name [split [string trim [read $channel]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "ECO route: FAIL no net $name" }
  dict set touched $name $net
}
close $channel
if {[dict size $touched] == 0} { error "ECO route: FAIL no touched nets listed" }

proc route_touched {touched seed tag} {
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -start_incremental

  # HELD NETS
  set block [ord::get_db_block]
  set held {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    $wire detach
    $net setSpecial
    lappend held [list $net $wire $swire]
  }
  puts "ECO route: $tag, [llength $held] nets held, [dict size $touched] routed"

  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/7_2_route_${tag}_drc.rpt -or_seed $seed -verbose 1

  # RELEASE
  foreach item $held {
    lassign $item net wire swire
    odb::dbSWire_destroy $swire
    $net clearSpecial
    $wire attach $net
  }
}

source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] pre_global_route.tcl]
route_touched $touched $::env(OR_SEED) first

# VIA PAIRS
# Where the router lands two vias on one pin of a touched net, routing the net
# again gives the same pair back (run record 2026-12-23-vias1), and a
# metal-only change cannot move the cell as the base's flow does. The net is
# routed again with a blockage on the via layer over both cuts of the pair,
# so that the router reaches the pin once, elsewhere on its M1. The blockages
# are removed after the route.
set scratch $::env(RESULTS_DIR)/7_2_route_scratch.def
proc touched_pairs {scratch touched} {
  write_def $scratch
  set result [via_pairs $scratch]
  if {[dict get $result nets] == 0} { error "ECO route: FAIL no nets read from $scratch" }
  set pairs {}
  foreach pair [dict get $result pairs] {
    if {![dict exists $touched [lindex $pair 0]]} {
      error "ECO route: FAIL via pair on [lindex $pair 0], which the ECO did not touch"
    }
    lappend pairs $pair
  }
  return $pairs
}
set pairs [touched_pairs $scratch $touched]
set via_layer [[[ord::get_db] getTech] findLayer V1]
for {set round 1} {$round <= 3 && [llength $pairs] > 0} {incr round} {
  set again [dict create]
  set blockages {}
  foreach pair $pairs {
    lassign $pair name x y
    puts "ECO route: round $round, via pair on $name at [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
    dict set again $name [dict get $touched $name]
    lappend blockages [odb::dbObstruction_create $block $via_layer \
      [expr {$x - 9}] [expr {$y - 9}] [expr {$x + 9}] [expr {$y + 81}]]
  }
  route_touched $again $::env(OR_SEED) round$round
  foreach blockage $blockages { odb::dbObstruction_destroy $blockage }
  set pairs [touched_pairs $scratch $touched]
}
file delete $scratch
if {[llength $pairs] > 0} {
  error "ECO route: FAIL [llength $pairs] via pairs left, such as [lindex $pairs 0]"
}

check_wiring
puts "ECO route: done, no via pairs on touched nets"
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
