# VIA PAIR REPAIR ON THE ROUTED DATABASE
# The last stage that changes the routing. Each via pair that the router left on
# one pin (flow/via_pairs.tcl) is mended by moving the cell that owns the pin
# two sites west, legalized with every other cell locked, and routing the
# cell's nets again, with the signal nets around the cell, so that the router
# reaches the pin another way. Rerouting the net alone gives the same pair
# again, and rerouting only the cell's nets by the west ports of the standard
# block left opens at every place tried. A cell whose new place leaves a pair
# or a routing violation on its nets is tried at the next place of the list,
# on alternate sides, a row up or down and farther out. A pair or a violation left after the
# last round stops the flow, because the final report would then extract an
# open net.
source [file join [file dirname [info script]] via_pairs.tcl]
source [file join [file dirname [info script]] route_clean.tcl]

read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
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

# The nets named in a report of the detailed router.
proc violation_nets {report} {
  set nets [dict create]
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {[regexp {srcs:.*net:(\S+)} $line -> name]} { dict set nets $name 1 }
  }
  close $channel
  return $nets
}

# On an ECO layout the cells of the start are marked and stay in place, so
# the nearest new cell on the net moves instead of the owner.
proc frozen {inst} {
  return [expr {[odb::dbIntProperty_find $inst frozen] ne "NULL"}]
}

proc nearest_free {block net_name x y owner} {
  set best ""
  set best_distance -1
  foreach iterm [[$block findNet $net_name] getITerms] {
    set inst [$iterm getInst]
    if {[frozen $inst] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set distance [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} { set best $inst; set best_distance $distance }
  }
  if {$best ne ""} { puts "Via pairs: [$owner getName] is a start cell, so [$best getName] moves instead" }
  return $best
}

set pairs [current_pairs $scratch]
puts "Via pairs: [llength $pairs] found in the input"
set fillers_removed 0
# Places to try, in sites along the row and rows up or down.
set offsets {{-2 0} {0 1} {0 -1} {2 0} {-2 1} {2 -1} {4 0} {-4 0} {0 2} {0 -2}}
set origin [dict create]
set tries [dict create]
set retry [dict create]
set violations [dict create]
for {set round 1} {$round <= 11 && ([llength $pairs] > 0 || [dict size $retry] > 0)} {incr round} {
  if {!$fillers_removed} {
    remove_fillers
    source $::env(FASTROUTE_TCL)
    source [file join [file dirname [info script]] pre_global_route.tcl]
    set fillers_removed 1
  }
  global_route -start_incremental
  set moved $retry
  set crowded {}
  foreach pair $pairs {
    lassign $pair net_name x y
    set inst [pair_owner $block $net_name $x $y]
    # A pair on a start net that holds no new cell is routed again with the
    # nets around it, which gives the router another way in.
    if {[frozen $inst]} {
      set owner $inst
      set inst [nearest_free $block $net_name $x $y $owner]
      if {$inst eq ""} {
        lappend crowded [list [expr {$x / 1000.0 - 0.1}] [expr {$y / 1000.0 - 0.1}] [expr {$x / 1000.0 + 0.1}] [expr {$y / 1000.0 + 0.1}]]
        puts "Via pairs: round $round, $net_name at [expr {$x / 1000.0}] [expr {$y / 1000.0}] on [$owner getName], a start cell, routed again with its neighbours"
        continue
      }
    }
    dict set moved [$inst getName] $inst
    puts "Via pairs: round $round, $net_name at [expr {$x / 1000.0}] [expr {$y / 1000.0}] on [$inst getName] ([[$inst getMaster] getName])"
  }
  dict for {name inst} $moved {
    if {![dict exists $origin $name]} { dict set origin $name [$inst getLocation] }
    set try [expr {[dict exists $tries $name] ? [dict get $tries $name] : 0}]
    if {$try >= [llength $offsets]} {
      error "Via pairs: FAIL $name keeps a pair or a violation at every place tried"
    }
    dict set tries $name [expr {$try + 1}]
    lassign [dict get $origin $name] ix iy
    lassign [lindex $offsets $try] dx dy
    $inst setLocation [expr {$ix + $dx * $site_width}] [expr {$iy + $dy * $row_height}]
    if {$try > 0} { puts "Via pairs: round $round, $name tried [lindex $offsets $try] sites from its start" }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moved [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # Two free sites on each side of a moved cell.
  set_placement_padding -instances [dict values $moved] -left 2 -right 2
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
  if {[llength $crowded] > 0} {
    foreach net [nets_near $crowded 0.5 0.27] { dict set touched [$net getName] $net }
  }
  # The signal nets around a moved cell are routed again with its own, which
  # gives the router room to reach its pins.
  set dbu_um [$block getDbUnitsPerMicron]
  set boxes {}
  dict for {name inst} $moved {
    set box [$inst getBBox]
    lappend boxes [list [expr {double([$box xMin]) / $dbu_um}] [expr {double([$box yMin]) / $dbu_um}] \
      [expr {double([$box xMax]) / $dbu_um}] [expr {double([$box yMax]) / $dbu_um}]]
  }
  foreach net [nets_near $boxes 1.0 0.54] { dict set touched [$net getName] $net }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  # The router runs again while it leaves violations (flow/route_clean.tcl).
  set report $::env(REPORTS_DIR)/6_4_vias_${round}_drc.rpt
  for {set pass 1} {$pass <= 3} {incr pass} {
    file delete $report
    detailed_route -output_drc $report -or_seed $::env(OR_SEED) -verbose 1
    set violations [expr {[file exists $report] ? [violation_nets $report] : [dict create]}]
    if {[dict size $violations] == 0} break
  }
  set pairs [current_pairs $scratch]
  set retry [dict create]
  dict for {name inst} $moved {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [dict exists $violations [$net getName]]} { dict set retry $name $inst }
    }
  }
  puts "Via pairs: round $round, [dict size $moved] cells moved, [dict size $touched] nets rerouted,\
    [llength $pairs] pairs and [dict size $violations] nets with violations left"
}
if {$fillers_removed} {
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
}
file delete $scratch
if {[llength $pairs] > 0} {
  error "Via pairs: FAIL [llength $pairs] pairs left after the last round, such as [lindex $pairs 0]"
}
if {[dict size $violations] > 0} {
  error "Via pairs: FAIL routing violations left on [join [dict keys $violations] {, }]"
}
puts "Via pairs: none left"
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
