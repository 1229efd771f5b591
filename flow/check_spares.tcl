source [file join [file dirname [info script]] spare_plan.tcl]
read_db $::env(RESULTS_DIR)/$::env(SPARES_DB)
if {[info exists ::env(SPARES_CASE)] && $::env(SPARES_CASE) ne ""} {
  source $::env(SPARES_CASE)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set failures {}

proc fail {text} {
  lappend ::failures $text
}

proc centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
}

proc cell_area {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# PLAN
# The list that the insertion wrote, as name, type and master.
set planned [dict create]
set channel [open $::env(RESULTS_DIR)/3_3_spares.txt]
foreach line [split [read $channel] \n] {
  if {$line eq ""} continue
  if {[llength $line] != 6} {
    close $channel
    error "spare plan: unreadable line '$line'"
  }
  lassign $line name type master
  dict set planned $name [list $type $master]
}
close $channel
if {[dict size $planned] == 0} {
  error "spare plan: no spares listed"
}

# PRESENCE AND PLACEMENT
set spares [dict create]
foreach inst [$block getInsts] {
  if {![spare_cell $inst]} continue
  set name [$inst getName]
  if {![dict exists $planned $name]} {
    fail "$name is not in the plan"
    continue
  }
  dict set spares $name $inst
}
set clusters [dict create]
dict for {name entry} $planned {
  lassign $entry type master
  if {![dict exists $spares $name]} {
    fail "$name ($type) is missing"
    continue
  }
  set inst [dict get $spares $name]
  if {[[$inst getMaster] getName] ne $master} {
    fail "$name is a [[$inst getMaster] getName], planned as $master"
  }
  if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM}} {
    fail "$name is not placed ([$inst getPlacementStatus])"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  lassign [spare_name_parts $name] cluster
  dict lappend clusters $cluster $inst
}

# CONNECTIONS
# Inputs on the cluster's own ties, outputs read by nothing, gates and ties
# dont_touch.
dict for {name inst} $spares {
  lassign [spare_name_parts $name] cluster type
  set tie_pattern [format spare_c%02d_tie_* $cluster]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    set pin $name/[$mterm getName]
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "INPUT"} {
      if {$net eq "NULL"} {
        fail "$pin floats"
        continue
      }
      set drivers {}
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { lappend drivers [[$other getInst] getName] }
      }
      if {[llength $drivers] != 1 || ![string match $tie_pattern [lindex $drivers 0]] ||
          [llength [$net getBTerms]] > 0} {
        fail "$pin is driven by '[join $drivers]', not by one tie of its cluster"
      }
    } elseif {$type ne "tie" && $net ne "NULL"} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        fail "$pin is read"
      }
    } elseif {$type eq "tie"} {
      if {$net eq "NULL"} {
        fail "$pin drives nothing"
        continue
      }
      foreach other [$net getITerms] {
        if {[[$other getInst] getName] eq $name} continue
        lassign [spare_name_parts [[$other getInst] getName]] load_cluster
        if {$load_cluster ne $cluster} {
          fail "$pin drives [[$other getInst] getName], outside its cluster"
        }
      }
    }
  }
  if {$type ne "flop" && ![$inst isDoNotTouch]} {
    fail "$name is not dont_touch"
  }
}

# TYPES
# Every cluster holds the plan's count of each type and its ties.
set expected [dict create tie [llength $::spare_ties]]
foreach {type master count} $::spare_types {
  dict set expected $type $count
}
set complete {}
dict for {cluster members} $clusters {
  set counts [dict create]
  foreach inst $members {
    dict incr counts [lindex [spare_name_parts [$inst getName]] 1]
  }
  set whole 1
  dict for {type count} $expected {
    set found [expr {[dict exists $counts $type] ? [dict get $counts $type] : 0}]
    if {$found != $count} {
      fail [format "cluster %02d holds %d of type %s, planned %d" $cluster $found $type $count]
      set whole 0
    }
  }
  if {$whole} { lappend complete $cluster }
}

# REACH
# The farthest cell of a cluster from a register, in Manhattan distance, is
# found from four sums over the cluster's cells, one for each quadrant.
set reach_keys {}
foreach cluster $complete {
  set extremes {-1e9 -1e9 -1e9 -1e9}
  foreach inst [dict get $clusters $cluster] {
    lassign [centre $inst] x y
    set values [list [expr {-$x - $y}] [expr {-$x + $y}] [expr {$x - $y}] [expr {$x + $y}]]
    set extremes [lmap old $extremes new $values {expr {max($old, $new)}}]
  }
  lappend reach_keys [list $cluster {*}$extremes]
}
set registers 0
set worst 0.0
set worst_register ""
set unreached 0
foreach inst [$block getInsts] {
  if {[spare_cell $inst] || ![regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]]} continue
  incr registers
  lassign [centre $inst] x y
  set best 1e9
  foreach key $reach_keys {
    lassign $key cluster a b c d
    set far [expr {max($x + $y + $a, $x - $y + $b, -$x + $y + $c, -$x - $y + $d)}]
    if {$far < $best} { set best $far }
  }
  if {$best > $worst} {
    set worst $best
    set worst_register [$inst getName]
  }
  if {$best > $::spare_reach} {
    if {$unreached < 5} {
      fail [format "register %s is %.1f um from the farthest cell of its nearest whole cluster" [$inst getName] $best]
    }
    incr unreached
  }
}
if {$registers == 0} {
  fail "no registers found"
}

if {$unreached > 5} {
  fail "$unreached registers in all are out of reach"
}

# AREA
# Standard cells without macros, taps, end caps, fill and the spares.
set spare_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
  if {[spare_cell $inst]} {
    set spare_area [expr {$spare_area + [cell_area $inst]}]
  } else {
    set cell_area [expr {$cell_area + [cell_area $inst]}]
  }
}
set share [expr {100.0 * $spare_area / $cell_area}]
if {$share > $::spare_area_limit} {
  fail [format "spares take %.2f%% of standard-cell area, over %.1f%%" $share $::spare_area_limit]
}

# LIST
set list_file $::env(SPARES_LIST)
file mkdir [file dirname $list_file]
set channel [open $list_file w]
puts $channel "# Spare cells of kaimai_txs, written by flow/check_spares.tcl from [file tail $::env(SPARES_DB)]"
puts $channel "# name type master x_um y_um"
foreach name [lsort [dict keys $spares]] {
  set inst [dict get $spares $name]
  lassign [centre $inst] x y
  puts $channel [format "%s %s %s %.3f %.3f" $name [lindex [spare_name_parts $name] 1] \
    [[$inst getMaster] getName] $x $y]
}
close $channel

# VERDICT
set found [dict create]
dict for {name inst} $spares {
  dict incr found [lindex [spare_name_parts $name] 1]
}
set type_counts {}
foreach type [concat [dict keys $expected]] {
  lappend type_counts "[expr {[dict exists $found $type] ? [dict get $found $type] : 0}] $type"
}
puts "Spare check: [dict size $spares] of [dict size $planned] planned spares in [dict size $clusters] clusters ([join $type_counts {, }])"
puts [format "Spare check: %.2f um2, %.2f%% of %.1f um2 of standard cells (limit %.1f%%)" \
  $spare_area $share $cell_area $::spare_area_limit]
puts [format "Spare check: %d registers, the farthest %.1f um from a whole cluster (%s), limit %.1f um" \
  $registers $worst $worst_register $::spare_reach]
puts "Spare check: list written to $list_file"
foreach failure $failures {
  puts "Spare check: FAIL $failure"
}
if {[llength $failures] > 0} {
  error "Spare check: FAIL ([llength $failures])"
}
puts "Spare check: PASS"
