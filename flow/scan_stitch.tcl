# SCAN CHAINS
# Sixteen chains, balanced to within one flop. The flops are taken tree by tree
# (core_clk, tx_clk, pclk) and in a snake over columns of the first placement
# within each tree, then cut into chains. Where a chain passes from one tree to
# the next, a lockup latch on the launching flop's clock holds the bit for half
# a cycle.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16
set tree_order {core_clk tx_clk pclk}
set column_width 10.0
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
  set column [expr {int($x / $column_width)}]
  set key [expr {$column % 2 ? -$y : $y}]
  lappend flops($tree) [list $column $key $inst]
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

# CHAINS
set scan_enable [$block findNet scan_en]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set start 0
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
  set members [lrange $ordered $start [expr {$start + $length - 1}]]
  incr start $length

  for {set last [expr {$length - 1}]} {$last > 0} {incr last -1} {
    lassign [lindex $members $last] tree inst
    if {![first_stage $inst $tree]} break
  }
  if {$last != $length - 1} {
    set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]
  }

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
