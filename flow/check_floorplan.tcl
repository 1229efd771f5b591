source [file join [file dirname [info script]] read_views.tcl]
source [file join [file dirname [info script]] scan_trace.tcl]
if {[info exists ::env(FLOOR_CASE)]} {
  source $::env(FLOOR_CASE)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures {}
set notes {}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc fail {text} {
  lappend ::failures $text
}

# UTILIZATION
# Cells, taps and macros over the core, after placement repair, within the
# band of the layout's settings: the start that the outline gives, less a few
# points that synthesis may save and plus those that buffering at placement
# may add.
set utilization_band $::env(LAYOUT_PLACED_BAND)
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $cell_area / ([$core dx] * double([$core dy]))}]
lappend notes [format "utilization %.1f%% (band %s to %s%%)" $utilization {*}$utilization_band]
if {$utilization < [lindex $utilization_band 0] || $utilization > [lindex $utilization_band 1]} {
  fail [format "utilization %.1f%% is outside %s to %s%%" $utilization {*}$utilization_band]
}
if {[um [$core dy]] < 103.0} {
  fail "core height [um [$core dy]] um is below 103 um"
}
set aspect [expr {double([$core dx]) / [$core dy]}]
if {$aspect < 1.3 || $aspect > 2.3} {
  fail [format "core aspect %.2f is not near 2:1" $aspect]
}

# MACROS
set halo [expr {int($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  set name [$inst getName]
  set kind [expr {$master eq "fakeregfile_128x64" ? "queue" : ($master eq $::env(LAYOUT_REPLAY_MACRO) ? "replay" : "")}]
  switch $kind {
    queue {
      if {[$inst getOrient] ne "MY"} {
        fail "VC queue $name faces [$inst getOrient], not east (MY)"
      }
      if {[$box xMax] > [$core xMin] + [$core dx] / 3} {
        fail "VC queue $name lies east of the west third"
      }
    }
    replay {
      if {[$inst getOrient] ne "R0"} {
        fail "replay macro $name faces [$inst getOrient], not west (R0)"
      }
      if {[$box yMin] != [$core yMin]} {
        fail "replay macro $name is not flush with the south edge of the core"
      }
      set band [um [expr {[$core yMax] - [$box yMax] - $halo}]]
      if {$band < 14.0} {
        fail "replay macro $name leaves a row band of $band um above it, under 14 um"
      }
    }
    default continue
  }
  lappend macros $inst
}
set macro_count [expr {4 + $::env(LAYOUT_REPLAY_COUNT)}]
if {[llength $macros] != $macro_count} {
  fail "[llength $macros] macros found, not $macro_count"
}

# KEEP-OUTS
# No cell enters a macro or its halo.
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set cell [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo &&
        [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
      if {$intruders == 0} {
        fail "[$inst getName] lies in the halo of [$macro getName]"
      }
      incr intruders
    }
  }
}
if {$intruders > 1} {
  fail "$intruders cells in all lie in macro halos"
}

# TAPS
# Every row, also the short ones beside macros, holds a tap.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ni {CORE_WELLTAP ENDCAP}} continue
  set box [$inst getBBox]
  lappend taps([$box yMin]) [list [$box xMin] [$box xMax]]
}
set bare_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  if {[info exists taps([$box yMin])]} {
    foreach span $taps([$box yMin]) {
      if {[lindex $span 0] >= [$box xMin] && [lindex $span 1] <= [$box xMax]} {
        set found 1
        break
      }
    }
  }
  if {!$found} { incr bare_rows }
}
if {$bare_rows > 0} {
  fail "$bare_rows rows have no tap"
}

# PINS
# Edge of each port, and the span of an edge that it must keep to (shares of the die).
proc edge_of {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}
set pin_rules {
  fab_*       west  0.0  1.0
  rx_*        south 0.0  1.0
  scan_*      south 0.0  1.0
  apb_*       north 0.0  1.0
  pclk        north 0.0  1.0
  presetn     north 0.0  1.0
  core_rst_n  north 0.0  1.0
  core_clk    north 0.0  0.1
  tx_clk      east  0.0  1.0
  tx_rst_n    east  0.0  1.0
  sl0_*       east  0.75 1.0
  sl1_*       east  0.5  0.75
  sl2_*       east  0.25 0.5
  sl3_*       east  0.0  0.25
}
set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set rule {}
  foreach {pattern edge low high} $pin_rules {
    if {[string match $pattern $name]} {
      set rule [list $edge $low $high]
      break
    }
  }
  if {$rule eq {}} {
    fail "port $name has no side"
    continue
  }
  lassign $rule edge low high
  set box [$bterm getBBox]
  if {$edge in {west east}} {
    set share [expr {double([$box yCenter] - [$die yMin]) / [$die dy]}]
  } else {
    set share [expr {double([$box xCenter] - [$die xMin]) / [$die dx]}]
  }
  if {[edge_of $bterm] ne $edge || $share < $low || $share > $high} {
    if {$misplaced == 0} {
      fail [format "port %s lies %s at %.2f of the edge, not %s within %s to %s" \
        $name [edge_of $bterm] $share $edge $low $high]
    }
    incr misplaced
  }
}
if {$misplaced > 1} {
  fail "$misplaced ports in all lie off their side"
}

# SCAN CHAINS
# Each chain is followed from its scan input through buffers, scan flops and
# lockup latches to its scan output.
proc next_stops {net} {
  set stops {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend stops [list port $bterm] }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend stops [list flop $inst]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend stops [list latch $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $stops
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    incr scan_flops
  }
}
set lengths {}
set chained 0
set latches 0
for {set chain 0} {$chain < 16} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "scan_in\[$chain\] is missing or unconnected"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set ended 0
  set last NULL
  set last_tree ""
  set latched 0
  for {set step 0} {$step <= $scan_flops + 16} {incr step} {
    set stops [next_stops $net]
    if {[llength $stops] != 1} {
      fail "chain $chain forks or breaks after $length flops ([llength $stops] next stops)"
      break
    }
    lassign [lindex $stops 0] kind object
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$chain\]"} {
        fail "chain $chain ends on [$object getName]"
      }
      set ended 1
      break
    }
    if {$kind eq "flop"} {
      incr length
      set tree [clock_source [$object findITerm CLK]]
      if {$last ne "NULL" && $tree ne $last_tree && !$latched} {
        fail "chain $chain passes from $last_tree to $tree at [$object getName] without a lockup latch"
      }
      set last $object
      set last_tree $tree
      set latched 0
      set net [[$object findITerm QN] getNet]
    } else {
      incr latches
      set latched 1
      set net [[$object findITerm Q] getNet]
    }
    if {$net eq "NULL"} {
      fail "chain $chain stops at [$object getName]"
      break
    }
  }
  if {!$ended} continue
  if {$last ne "NULL" && [first_stage $last $last_tree]} {
    fail "chain $chain ends on [$last getName], the first stage of a synchronizer"
  }
  lappend lengths $length
  incr chained $length
}
if {[llength $lengths] == 16} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  lappend notes "16 chains of $shortest to $longest flops, $latches lockup latches"
  if {$longest - $shortest > 1} {
    fail "chains range from $shortest to $longest flops, more than one apart"
  }
}
if {$chained != $scan_flops} {
  fail "chains hold $chained of $scan_flops scan flops"
}

# ROUTING LAYERS
if {$::env(MIN_ROUTING_LAYER) ne "M1" || $::env(MAX_ROUTING_LAYER) ne "M7"} {
  fail "routing layers are $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), not M1 to M7"
}

# VERDICT
foreach note $notes {
  puts "Floorplan check: $note"
}
foreach failure $failures {
  puts "Floorplan check: FAIL $failure"
}
if {[llength $failures] > 0} {
  error "Floorplan check: FAIL ([llength $failures])"
}
puts "Floorplan check: PASS"
