# SCAN CHAINS AFTER THE TREE
# The chains of the first placement join flops of different clock leaves at
# most links, where the clock paths share little and hold needs buffers. Once
# the trees exist, the flops are taken leaf by leaf in the order of a walk down
# each tree, so that neighbouring leaves share the most of their clock path,
# and within a leaf in a short path. The same rules hold as at placement: 16
# chains within one flop of each other, each ending on a flop that reset
# clears, and a lockup latch where a chain passes from one tree to the next.
source [file join [file dirname [info script]] scan_trace.tcl]

proc restitch_location {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
}

proc restitch_distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# Nearest neighbour first, from the given point.
proc restitch_tour {insts start} {
  set left {}
  foreach inst $insts { lappend left [list $inst [restitch_location $inst]] }
  set order {}
  set here $start
  while {[llength $left] > 0} {
    set best 0
    set best_distance -1
    for {set index 0} {$index < [llength $left]} {incr index} {
      set distance [restitch_distance $here [lindex $left $index 1]]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    lassign [lindex $left $best] inst here
    lappend order $inst
    set left [lreplace $left $best $best]
  }
  return $order
}

proc restitch_length {insts start} {
  set length 0.0
  set here $start
  foreach inst $insts {
    set point [restitch_location $inst]
    set length [expr {$length + [restitch_distance $here $point]}]
    set here $point
  }
  return $length
}

# Two-opt on an open path from a fixed point: a stretch is reversed wherever
# that shortens the path, until no reversal does.
proc restitch_untangle {insts start} {
  set points [list $start]
  foreach inst $insts { lappend points [restitch_location $inst] }
  set count [llength $points]
  set improved 1
  while {$improved} {
    set improved 0
    for {set first 1} {$first < $count - 1} {incr first} {
      for {set last [expr {$first + 1}]} {$last < $count} {incr last} {
        set before [lindex $points [expr {$first - 1}]]
        set head [lindex $points $first]
        set tail [lindex $points $last]
        set change [expr {[restitch_distance $before $tail] - [restitch_distance $before $head]}]
        if {$last + 1 < $count} {
          set after [lindex $points [expr {$last + 1}]]
          set change [expr {$change + [restitch_distance $head $after] - [restitch_distance $tail $after]}]
        }
        if {$change < -1e-6} {
          set points [lreplace $points $first $last {*}[lreverse [lrange $points $first $last]]]
          set insts [lreplace $insts [expr {$first - 1}] [expr {$last - 1}] \
            {*}[lreverse [lrange $insts [expr {$first - 1}] [expr {$last - 1}]]]]
          set improved 1
        }
      }
    }
  }
  return $insts
}

# A walk down one tree from its port: at each net its flops first, then the
# subtrees below it, each time the one whose flops lie nearest. Returns
# {tree inst leaf} in scan order.
proc restitch_children {net} {
  set flops {}
  set children {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "CLK"} {
      lappend flops $inst
    } elseif {([regexp {^(BUF|INV|HB)} $master] && $pin eq "A") || ([string match ICG* $master] && $pin eq "CLK")} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend children [$output getNet] }
      }
    }
  }
  return [list $flops $children]
}

# The box around every flop below a net, as {x_min y_min x_max y_max}.
proc restitch_box {net} {
  set key [$net getId]
  if {[info exists ::restitch_boxes($key)]} { return $::restitch_boxes($key) }
  set ::restitch_boxes($key) {}
  lassign [restitch_children $net] flops children
  set box {}
  foreach inst $flops {
    lassign [restitch_location $inst] x y
    set box [restitch_merge $box [list $x $y $x $y]]
  }
  foreach child $children {
    set box [restitch_merge $box [restitch_box $child]]
  }
  set ::restitch_boxes($key) $box
  return $box
}

proc restitch_merge {box other} {
  if {$box eq ""} { return $other }
  if {$other eq ""} { return $box }
  return [list [expr {min([lindex $box 0], [lindex $other 0])}] [expr {min([lindex $box 1], [lindex $other 1])}] \
    [expr {max([lindex $box 2], [lindex $other 2])}] [expr {max([lindex $box 3], [lindex $other 3])}]]
}

proc restitch_box_distance {point box} {
  lassign $point x y
  lassign $box x_min y_min x_max y_max
  return [expr {max($x_min - $x, 0, $x - $x_max) + max($y_min - $y, 0, $y - $y_max)}]
}

proc restitch_walk {tree net} {
  if {[dict exists $::restitch_seen [$net getId]]} return
  dict set ::restitch_seen [$net getId] 1
  lassign [restitch_children $net] flops children
  set path [restitch_untangle [restitch_tour $flops $::restitch_here] $::restitch_here]
  set ranked {}
  foreach inst $flops { lappend ranked [list [dict get $::restitch_rank [$inst getName]] $inst] }
  set placed {}
  foreach entry [lsort -integer -index 0 $ranked] { lappend placed [lindex $entry 1] }
  set placed [restitch_untangle $placed $::restitch_here]
  if {[restitch_length $placed $::restitch_here] < [restitch_length $path $::restitch_here]} {
    set path $placed
  }
  foreach inst $path {
    lappend ::restitch_order [list $tree $inst [$net getName]]
    set ::restitch_here [restitch_location $inst]
  }
  set left {}
  foreach child $children {
    if {[restitch_box $child] ne ""} { lappend left $child }
  }
  while {[llength $left] > 0} {
    set best 0
    set best_distance -1
    for {set index 0} {$index < [llength $left]} {incr index} {
      set distance [restitch_box_distance $::restitch_here [restitch_box [lindex $left $index]]]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    set child [lindex $left $best]
    set left [lreplace $left $best $best]
    restitch_walk $tree $child
  }
}

proc restitch_tree {tree start} {
  set ::restitch_order {}
  set ::restitch_here $start
  set ::restitch_seen [dict create]
  array unset ::restitch_boxes
  restitch_walk $tree [[[ord::get_db_block] findBTerm $tree] getNet]
  return $::restitch_order
}

proc sink_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { incr count }
  }
  return $count
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16
set tree_order {core_clk tx_clk pclk}
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]

# THE CHAINS OF THE PLACEMENT
# Port buffers stand between the scan ports and the chains, and the hold repair
# after the tree can swap one for a hold buffer. The new chains are joined
# where the old ones met them.
set chain_inputs {}
set chain_outputs {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match SDFH* $master] || [string match DLL* $master]} { set next NULL; break }
      if {[regexp {^(BUF|HB)} $master]} { set next [[$iterm getInst] findITerm Y] }
    }
    if {[sink_count $net] - [llength [$net getBTerms]] != 1} { set next NULL }
    if {$next eq "NULL"} break
    set net [$next getNet]
  }
  lappend chain_inputs $net

  # Only buffers that feed nothing but the port are passed: one that the
  # placement's repair put on the last flop's output also serves its logic.
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set load $bterm
  set driver [driver_of [$bterm getNet]]
  while {$driver ne "NULL" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]] &&
         [sink_count [$load getNet]] == 1} {
    set load [[$driver getInst] findITerm A]
    set driver [driver_of [$load getNet]]
  }
  lappend chain_outputs $load
}

set flop_count 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} { incr flop_count }
}

# The placement's chains were short where the placer drew their flops
# together, so within a leaf their order is tried as well. Each flop's scan
# input is traced back through buffers and lockup latches to the flop before.
set successor [dict create]
set firsts {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  set net [[$inst findITerm SI] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    if {[llength [$net getBTerms]] > 0} { lappend firsts $inst; break }
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match SDFH* $master]} { dict set successor [$source getName] $inst; break }
    set input [expr {[string match DLL* $master] ? "D" : "A"}]
    if {[$source findITerm $input] eq "NULL"} break
    set net [[$source findITerm $input] getNet]
  }
}
set ::restitch_rank [dict create]
set rank 0
foreach inst $firsts {
  for {set step 0} {$step <= $flop_count && ![dict exists $::restitch_rank [$inst getName]]} {incr step} {
    dict set ::restitch_rank [$inst getName] [incr rank]
    if {![dict exists $successor [$inst getName]]} break
    set inst [dict get $successor [$inst getName]]
  }
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]] &&
      ![dict exists $::restitch_rank [$inst getName]]} {
    dict set ::restitch_rank [$inst getName] [incr rank]
  }
}
puts "Scan restitch: the placement's chains give an order to [llength $firsts] chains"

# LEAVES
set sequence {}
set here {0 0}
foreach tree $tree_order {
  set part [restitch_tree $tree $here]
  lappend sequence {*}$part
  if {[llength $part] > 0} { set here [restitch_location [lindex $part end 1]] }
}
if {[llength $sequence] != $flop_count} {
  error "scan restitch: the tree walks reach [llength $sequence] of $flop_count scan flops"
}

# CHAIN ENDS
# The flops that reset clears are few and lie mostly early in the walk. Each
# chain's end is the one of the same tree nearest in the walk to where an even
# cut would end the chain. The ends are taken out of the walk, the rest is cut
# into chains, and each chain gets its end last.
set candidates [chain_end_candidates]
set lengths {}
set cut -1
set taken [dict create]
set ends {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count ? 1 : 0)}]
  lappend lengths $length
  incr cut $length
  set tree [lindex $sequence $cut 0]
  set best -1
  for {set step 0} {$step < [llength $sequence] && $best < 0} {incr step} {
    foreach index [list [expr {$cut - $step}] [expr {$cut + $step}]] {
      if {$index < 0 || $index >= [llength $sequence]} continue
      lassign [lindex $sequence $index] entry_tree inst
      set name [$inst getName]
      if {$entry_tree eq $tree && [dict exists $candidates $name] && ![dict exists $taken $name]} {
        set best $index
        break
      }
    }
  }
  if {$best < 0} {
    error "scan restitch: chain $chain finds no flop of $tree that reset clears"
  }
  dict set taken [[lindex $sequence $best 1] getName] 1
  lappend ends [lindex $sequence $best]
}
set rest {}
foreach entry $sequence {
  if {![dict exists $taken [[lindex $entry 1] getName]]} { lappend rest $entry }
}
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members {}
  set end [expr {$start + [lindex $lengths $chain] - 2}]
  foreach item [concat [lrange $rest $start $end] [list [lindex $ends $chain]]] {
    lappend members [list [lindex $item 0] [[lindex $item 1] getName]]
  }
  lappend chains $members
  set start [expr {$end + 1}]
}
set ::restitch_chains $chains
if {[info exists ::env(RESTITCH_CASE)] && $::env(RESTITCH_CASE) ne ""} {
  source $::env(RESTITCH_CASE)
}

# OLD LINKS
# Every scan input is freed, and the lockup latches of the placement go.
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    [$inst findITerm SI] disconnect
  }
}
foreach inst [$block getInsts] {
  if {![string match scan_lockup_* [$inst getName]]} continue
  set net [[$inst findITerm Q] getNet]
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} { odb::dbNet_destroy $net }
}

# NEW LINKS
set report [open $::env(REPORTS_DIR)/4_scan_chains.rpt w]
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [lindex $chain_inputs $chain]
  set previous NULL
  set previous_tree ""
  foreach member [lindex $::restitch_chains $chain] {
    lassign $member tree name
    set inst [$block findInst $name]
    if {$previous ne "NULL"} {
      set net [[$previous findITerm QN] getNet]
      if {$tree ne $previous_tree} {
        set latch_name "scan_lockup_${chain}_$tree"
        set latch [odb::dbInst_create $block $lockup_master $latch_name]
        lassign [restitch_location $previous] x y
        $latch setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
        $latch setPlacementStatus PLACED
        [$latch findITerm D] connect $net
        [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
        [$latch findITerm VDD] connect [$block findNet VDD]
        [$latch findITerm VSS] connect [$block findNet VSS]
        set net [odb::dbNet_create $block "${latch_name}_q"]
        [$latch findITerm Q] connect $net
        puts $report "chain $chain: lockup $latch_name from $previous_tree to $tree"
        incr lockups
      }
    }
    [$inst findITerm SI] connect $net
    set previous $inst
    set previous_tree $tree
  }
  set load [lindex $chain_outputs $chain]
  $load disconnect
  $load connect [[$previous findITerm QN] getNet]
  puts $report [format "chain %2d: %d flops, %s to %s" $chain [llength [lindex $::restitch_chains $chain]] \
    [lindex $::restitch_chains $chain 0 1] [$previous getName]]
}

# Buffers that only the old links loaded are taken out.
set removed 0
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL"} continue
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [$net getBTerms]] > 0 || [$net getSigType] eq "CLOCK")} continue
    set loads 0
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { incr loads }
      }
    }
    if {$loads > 0} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    incr removed
    set changed 1
  }
}

# ORDER
puts $report ""
for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach member [lindex $::restitch_chains $chain] {
    puts $report "$chain [lindex $member 1]"
  }
}
close $report

set same_leaf 0
set other_leaf 0
set other_tree 0
set distance 0.0
foreach members $::restitch_chains {
  for {set index 1} {$index < [llength $members]} {incr index} {
    set from [$block findInst [lindex $members [expr {$index - 1}] 1]]
    set to [$block findInst [lindex $members $index 1]]
    set distance [expr {$distance + [restitch_distance [restitch_location $from] [restitch_location $to]]}]
    if {[clock_source [$from findITerm CLK]] ne [clock_source [$to findITerm CLK]]} {
      incr other_tree
    } elseif {[[$from findITerm CLK] getNet] eq [[$to findITerm CLK] getNet]} {
      incr same_leaf
    } else {
      incr other_leaf
    }
  }
}
puts "Scan restitch: $flop_count flops in $chain_count chains, $lockups lockup latches, $removed buffers of the old links removed"
puts "Scan restitch: links within a leaf $same_leaf, across leaves $other_leaf, across trees $other_tree, [format %.0f $distance] um from flop to flop"
