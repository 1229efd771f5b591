# SCAN CHAINS
# Sixteen chains, balanced to within one flop. The flops are taken tree by tree
# (core_clk, tx_clk, pclk) and in a snake over 6 um tiles of the first
# placement within each tree, then cut into chains. The placer then draws each
# tile's flops together, which the clock tree's leaves follow, so the chains
# stitched again after the tree stay short. Where a chain passes from one tree to
# the next, a lockup latch on the launching flop's clock holds the bit for half
# a cycle.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16
set tree_order {core_clk tx_clk pclk}
set tile 6.0
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]

source [file join [file dirname [info script]] scan_trace.tcl]

proc location {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
}

# TREES
foreach tree $tree_order { set flops($tree) {} }
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set tree [clock_source [$inst findITerm CLK]]
  if {$tree ni $tree_order} {
    error "[$inst getName] is clocked from '$tree', outside the scan trees"
  }
  lassign [location $inst] x y
  set column [expr {int($x / $tile)}]
  set row [expr {int($y / $tile)}]
  set row_key [expr {$column % 2 ? -$row : $row}]
  set inner [expr {$row % 2 ? -$x : $x}]
  lappend flops($tree) [list [expr {$column * 1000 + $row_key + 500}] [expr {$inner + 0.001 * $y}] $inst]
}

set ordered {}
foreach tree $tree_order {
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $flops($tree)]] {
    lappend ordered [list $tree [lindex $entry 2]]
  }
}
set total [llength $ordered]
if {$total < $chain_count} {
  error "only $total scan flops"
}

# CHAIN ENDS
set candidates [chain_end_candidates]
set end_candidates {}
foreach entry $ordered {
  if {[dict exists $candidates [[lindex $entry 1] getName]]} { lappend end_candidates $entry }
}
puts "Scan stitch: [llength $end_candidates] flops cleared by reset can end a chain"

proc pick_end {tree near candidates taken} {
  lassign [location $near] near_x near_y
  set best NULL
  set best_distance 0
  foreach entry $candidates {
    lassign $entry candidate_tree inst
    if {$candidate_tree ne $tree || [dict exists $taken [$inst getName]]} continue
    lassign [location $inst] x y
    set distance [expr {abs($x - $near_x) + abs($y - $near_y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# CHAINS
# The cleared flops lie mostly early in the order, so each chain's end is
# chosen first: the flop where an even cut of the order would end the chain if
# reset clears it, or else the nearest cleared flop of the same tree that no
# other chain ends on. The other flops are then cut into chains in order.
set lengths {}
set ends {}
set taken [dict create]
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
  lappend lengths $length
  incr start $length
  lassign [lindex $ordered [expr {$start - 1}]] tree last
  set end [pick_end $tree $last $end_candidates $taken]
  if {$end eq "NULL"} {
    error "chain $chain: no flop cleared by reset left in tree $tree"
  }
  lappend ends [list $tree $end]
  dict set taken [$end getName] 1
}
set rest {}
foreach entry $ordered {
  if {![dict exists $taken [[lindex $entry 1] getName]]} { lappend rest $entry }
}

set scan_enable [$block findNet scan_en]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set start 0
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [lindex $lengths $chain]
  set members [lrange $rest $start [expr {$start + $length - 2}]]
  incr start [expr {$length - 1}]
  lassign [lindex $ends $chain] end_tree end
  if {[lindex $members end 0] ne $end_tree} {
    error "chain $chain: its end [$end getName] is on $end_tree, its other flops end on [lindex $members end 0]"
  }
  lappend members [lindex $ends $chain]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous NULL
  set previous_tree ""
  foreach member $members {
    lassign $member tree inst
    set data_in [$inst findITerm SI]
    if {$previous eq "NULL"} {
      set net [$scan_in getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
      }
    } else {
      set net [[$previous findITerm QN] getNet]
      if {$tree ne $previous_tree} {
        set name "scan_lockup_${chain}_$tree"
        set latch [odb::dbInst_create $block $lockup_master $name]
        lassign [location $previous] x y
        $latch setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
        $latch setPlacementStatus PLACED
        [$latch findITerm D] connect $net
        [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
        [$latch findITerm VDD] connect [$block findNet VDD]
        [$latch findITerm VSS] connect [$block findNet VSS]
        set net [odb::dbNet_create $block "${name}_q"]
        [$latch findITerm Q] connect $net
        puts $report "chain $chain: lockup $name from $previous_tree to $tree"
        incr lockups
      }
    }
    $data_in connect $net
    set previous $inst
    set previous_tree $tree
  }

  # The scan output leaves its constant driver for the last flop.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$scan_out getNet]
  $scan_out disconnect
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old_net getITerms] {
      if {![$iterm isOutputSignal]} { incr loads }
    }
    if {$loads == 0} {
      set driver [driver_of $old_net]
      if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$driver getInst]
      }
      odb::dbNet_destroy $old_net
    }
  }
  set out_net [[$previous findITerm QN] getNet]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block "scan_out\[$chain\]"]
    [$previous findITerm QN] connect $out_net
  }
  $scan_out connect $out_net

  puts $report [format "chain %2d: %d flops, %s to %s" $chain $length \
    [[lindex $members 0 1] getName] [$previous getName]]
}
close $report
puts "Scan stitch: $total flops in $chain_count chains, $lockups lockup latches"
