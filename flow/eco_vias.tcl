# VIA PAIR REPAIR ON THE ROUTED DATABASE
# The last stage that changes the routing. Each via pair that the router left on
# one pin (flow/via_pairs.tcl) is mended by moving the cell that owns the pin
# two sites east, legalized with every other cell locked, and routing the
# cell's nets again, so that the router reaches the pin another way. Rerouting
# the net alone gives the same pair again. Up to three rounds; a pair left
# after them stops the flow.
source [file join [file dirname [info script]] via_pairs.tcl]

read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set scratch $::env(RESULTS_DIR)/6_4_vias_scratch.def

proc current_pairs {scratch} {
  write_def $scratch
  set result [via_pairs $scratch]
  if {[dict get $result nets] == 0} { error "Via pairs: FAIL no nets read from $scratch" }
  return [dict get $result pairs]
}

# The standard cell of the net whose outline holds the lower via of the pair.
proc pair_owner {block net_name x y} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { error "Via pairs: FAIL no net $net_name" }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      if {[[$inst getMaster] isBlock]} { error "Via pairs: FAIL the pair at $x $y of $net_name lies on a macro" }
      return $inst
    }
  }
  error "Via pairs: FAIL no cell of $net_name holds the pair at $x $y"
}

set pairs [current_pairs $scratch]
puts "Via pairs: [llength $pairs] found in the input"
set fillers_removed 0
for {set round 1} {$round <= 3 && [llength $pairs] > 0} {incr round} {
  if {!$fillers_removed} {
    remove_fillers
    source $::env(FASTROUTE_TCL)
    source [file join [file dirname [info script]] pre_global_route.tcl]
    set fillers_removed 1
  }
  global_route -start_incremental
  set moved [dict create]
  foreach pair $pairs {
    lassign $pair net_name x y
    set inst [pair_owner $block $net_name $x $y]
    if {[dict exists $moved [$inst getName]]} continue
    dict set moved [$inst getName] $inst
    lassign [$inst getLocation] ix iy
    $inst setLocation [expr {$ix + 2 * $site_width}] $iy
    puts "Via pairs: round $round, $net_name at [expr {$x / 1000.0}] [expr {$y / 1000.0}] on [$inst getName] ([[$inst getMaster] getName])"
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moved [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  set touched [dict create]
  dict for {name inst} $moved {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set touched [$net getName] $net
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/6_4_vias_${round}_drc.rpt -or_seed $::env(OR_SEED) -verbose 1
  set pairs [current_pairs $scratch]
  puts "Via pairs: round $round, [dict size $moved] cells moved, [dict size $touched] nets rerouted, [llength $pairs] pairs left"
}
if {$fillers_removed} {
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
}
file delete $scratch
if {[llength $pairs] > 0} {
  error "Via pairs: FAIL [llength $pairs] pairs left after three rounds, such as [lindex $pairs 0]"
}
puts "Via pairs: none left"
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
