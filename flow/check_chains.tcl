source [file join [file dirname [info script]] scan_trace.tcl]

# DATABASE
# A session that has already loaded a design, and perhaps restitched it in
# memory, is checked as it stands.
if {[ord::get_db_block] eq "NULL"} {
  if {[info exists ::env(CHAINS_ODB)]} {
    set database $::env(CHAINS_ODB)
  } else {
    set database $::env(RESULTS_DIR)/4_cts.odb
  }
  read_db $database
} else {
  set database "the design in memory"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}
set notes {}

proc fail {text} {
  lappend ::failures $text
}

proc pin_point {pin} {
  if {[$pin getTypeName] eq "dbBTerm"} {
    lassign [$pin getFirstPinLocation] found x y
  } else {
    lassign [$pin getAvgXY] found x y
  }
  return [list $x $y]
}

proc net_name {net} {
  return [expr {$net eq "NULL" ? "no net" : [$net getName]}]
}

proc pin_distance {from to} {
  lassign [pin_point $from] x0 y0
  lassign [pin_point $to] x1 y1
  return [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# LINK TRACING
# From a net, through buffers, inverters and hold cells, to the scan pins that
# it reaches. Each stop comes with the nets on the way to it, from the start.
proc link_stops {start} {
  set stops {}
  set pending [list [list $start NULL]]
  set parent [dict create]
  set nets [dict create]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net from
    set pending [lrange $pending 1 end]
    if {[dict exists $parent [$net getId]]} continue
    dict set parent [$net getId] $from
    dict set nets [$net getId] $net
    set found {}
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [list port $bterm $bterm] }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst $iterm]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend found [list latch $inst $iterm]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] [$net getId]]
          }
        }
      }
    }
    foreach stop $found {
      set path {}
      for {set id [$net getId]} {$id ne "NULL"} {set id [dict get $parent $id]} {
        set path [linsert $path 0 [dict get $nets $id]]
      }
      lappend stops [concat $stop [list $path]]
    }
  }
  return $stops
}

# A net carries only the chain when each of its loads is a scan pin, a scan
# output or a buffer whose own net carries only the chain.
proc scan_only {net} {
  global scan_only_nets
  set id [$net getId]
  if {[info exists scan_only_nets($id)]} { return $scan_only_nets($id) }
  set result 1
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT" && ![string match scan_out* [$bterm getName]]} { set result 0 }
  }
  foreach iterm [$net getITerms] {
    if {!$result} break
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {([string match SDFH* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} continue
    set output [$inst findITerm Y]
    if {[regexp {^(BUF|INV|HB)} $master] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      set result [scan_only [$output getNet]]
    } else {
      set result 0
    }
  }
  set scan_only_nets($id) $result
  return $result
}

# A latch or flop is clocked from the net that its clock tree was built on,
# found back through the tree's buffers. After the tree, a lockup latch and its
# launching flop may sit on different leaves of that net.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} { return $net }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { return $net }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return NULL
}

set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0.0 }
  return [expr {double([$wire getLength]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# CHAINS
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lappend scan_flops $inst
  }
}
set flop_chain [dict create]
set chains {}
set links {}
set unwired 0
set latch_count 0
set lockups {}
for {set chain 0} {$chain < 16} {incr chain} {
  set members {}
  set ended 0
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "scan_in\[$chain\] is missing or unconnected"
    lappend chains [list $members $ended]
    continue
  }
  set net [$bterm getNet]
  set from $bterm
  set previous NULL
  set previous_tree ""
  set latches {}
  set distance 0.0
  set wire 0.0
  set shared 0.0
  set shared_nets 0
  for {set step 0} {$step <= [llength $scan_flops] + 64} {incr step} {
    set stops [link_stops $net]
    if {[llength $stops] == 0} {
      fail "chain $chain breaks after [llength $members] flops, at net [$net getName]"
      break
    }
    if {[llength $stops] > 1} {
      fail "chain $chain forks after [llength $members] flops, at net [$net getName] ([llength $stops] next stops)"
      break
    }
    lassign [lindex $stops 0] kind object pin path
    set distance [expr {$distance + [pin_distance $from $pin]}]
    foreach path_net $path {
      if {$routed && [$path_net getWire] eq "NULL"} { incr unwired }
      if {[scan_only $path_net]} {
        set wire [expr {$wire + [wire_length $path_net]}]
      } else {
        set shared [expr {$shared + [wire_length $path_net]}]
        incr shared_nets
      }
    }

    if {$kind eq "latch"} {
      incr latch_count
      lappend latches $object
      set from [$object findITerm Q]
      set net [$from getNet]
      if {$net eq "NULL"} {
        fail "chain $chain stops at lockup latch [$object getName]"
        break
      }
      continue
    }

    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$chain\]"} {
        fail "chain $chain ends on [$object getName]"
      }
      set class [expr {$previous eq "NULL" ? "empty" : "output"}]
    } else {
      set name [$object getName]
      if {[dict exists $flop_chain $name]} {
        set other [dict get $flop_chain $name]
        if {$other == $chain} {
          fail "chain $chain loops back to $name"
        } else {
          fail "$name lies in chains $other and $chain"
        }
        break
      }
      dict set flop_chain $name $chain
      set tree [clock_source [$object findITerm CLK]]
      if {$tree eq ""} {
        fail "$name is clocked from no input port"
      }
      if {$previous eq "NULL"} {
        set class input
      } elseif {$tree ne $previous_tree} {
        set class tree
      } elseif {[[$object findITerm CLK] getNet] eq [[$previous findITerm CLK] getNet]} {
        set class leaf
      } else {
        set class tree_leaves
      }
    }

    # Tree changes
    set between [expr {$previous eq "NULL" ? "scan_in\[$chain\]" : [$previous getName]}]
    set upto [$object getName]
    if {$class eq "tree"} {
      if {[llength $latches] == 0} {
        fail "chain $chain passes from $previous_tree to $tree between $between and $upto without a lockup latch"
      } elseif {[llength $latches] > 1} {
        fail "chain $chain has [llength $latches] lockup latches between $between and $upto"
      } else {
        set latch [lindex $latches 0]
        set latch_clock [clock_root [$latch findITerm CLK]]
        set launch_clock [clock_root [$previous findITerm CLK]]
        if {$latch_clock eq "NULL" || $latch_clock ne $launch_clock} {
          fail "lockup latch [$latch getName] of chain $chain is clocked from [net_name $latch_clock],\
            not from [net_name $launch_clock] of $between"
        }
        lappend lockups [list $chain [$latch getName] [net_name [[$latch findITerm CLK] getNet]] \
          [net_name [[$previous findITerm CLK] getNet]]]
      }
    } else {
      foreach latch $latches {
        fail "lockup latch [$latch getName] of chain $chain lies between $between and $upto, where the tree does not change"
      }
    }

    lappend links [list $chain $class $distance $wire $shared $shared_nets]
    set latches {}
    set distance 0.0
    set wire 0.0
    set shared 0.0
    set shared_nets 0
    if {$kind eq "port"} {
      set ended 1
      break
    }
    lappend members $object
    set previous $object
    set previous_tree $tree
    set from [$object findITerm QN]
    set net [$from getNet]
    if {$net eq "NULL"} {
      fail "chain $chain stops at [$object getName], whose QN is unconnected"
      break
    }
  }
  if {$step > [llength $scan_flops] + 64} {
    fail "chain $chain does not reach a scan output within [llength $scan_flops] flops"
  }
  lappend chains [list $members $ended]
}

# BALANCE AND COVER
set lengths {}
set complete 1
foreach entry $chains {
  lassign $entry members ended
  lappend lengths [llength $members]
  if {!$ended} { set complete 0 }
  if {$ended && [llength $members] == 0} {
    fail "chain [expr {[llength $lengths] - 1}] holds no flop"
  }
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
lappend notes "16 chains of $shortest to $longest flops, $latch_count lockup latches"
if {$complete && $longest - $shortest > 1} {
  fail "chains range from $shortest to $longest flops, more than one apart"
}
set missing {}
foreach inst $scan_flops {
  if {![dict exists $flop_chain [$inst getName]]} { lappend missing [$inst getName] }
}
if {[llength $missing] > 0} {
  fail "[llength $missing] of [llength $scan_flops] scan flops lie in no chain (first [lindex $missing 0])"
}

# CHAIN ENDS
# Each scan output shows its chain's last flop while scan_en is low, and that
# flop must be known after reset.
set qualified [chain_end_qualified]
lappend notes "[dict size $qualified] scan flops are cleared by reset"
for {set chain 0} {$chain < 16} {incr chain} {
  lassign [lindex $chains $chain] members ended
  if {!$ended || [llength $members] == 0} continue
  set last [lindex $members end]
  set tree [clock_source [$last findITerm CLK]]
  if {[first_stage $last $tree]} {
    fail "chain $chain ends on [$last getName], the first stage of a synchronizer"
  }
  if {![dict exists $qualified [$last getName]]} {
    fail "chain $chain ends on [$last getName], which reset does not clear"
  }
}

# LINK REPORT
set classes {leaf tree_leaves tree input output}
set class_names {
  leaf        "same leaf"
  tree_leaves "other leaf, same tree"
  tree        "other tree"
  input       "scan input to first flop"
  output      "last flop to scan output"
}
foreach class $classes {
  set count($class) 0
  set class_distance($class) 0.0
  set class_wire($class) 0.0
}
set shared_links 0
set shared_wire 0.0
foreach link $links {
  lassign $link chain class distance wire shared shared_nets
  if {$class eq "empty"} continue
  incr count($class)
  set class_distance($class) [expr {$class_distance($class) + $distance}]
  set class_wire($class) [expr {$class_wire($class) + $wire}]
  if {$shared_nets > 0} { incr shared_links }
  set shared_wire [expr {$shared_wire + $shared}]
}

set report_name [expr {[info exists ::env(CHAINS_REPORT)] ? $::env(CHAINS_REPORT) : "chain_links"}]
set report_file $::env(REPORTS_DIR)/$report_name.rpt
set report [open $report_file w]
puts $report "Scan chain links of $database"
puts $report ""
if {$routed} {
  puts $report "The design is routed, and the wire of a link is the routed length of its nets."
} else {
  puts $report "The design is not routed, so every wire length below is 0."
}
puts $report "A link runs from a flop's QN to the next flop's SI, across a lockup latch"
puts $report "where there is one. Its distance is the Manhattan distance from pin to pin"
puts $report "(through the latch's pins). Its wire counts only the nets that carry nothing"
puts $report "but the chain, such as the nets of hold cells on the link and an SI net"
puts $report "without other loads. A QN net that also feeds logic is shared, and its wire"
puts $report "is left out of the class sums and given on its own below."
puts $report ""
puts $report [format "%-26s %8s %14s %12s" class links "distance (um)" "wire (um)"]
set flop_links 0
set flop_distance 0.0
set flop_wire 0.0
foreach class $classes {
  if {$class eq "input"} {
    puts $report [format "%-26s %8d %14.1f %12.1f" "flop to flop" $flop_links $flop_distance $flop_wire]
    puts $report ""
  }
  puts $report [format "%-26s %8d %14.1f %12.1f" [dict get $class_names $class] \
    $count($class) $class_distance($class) $class_wire($class)]
  if {$class in {leaf tree_leaves tree}} {
    incr flop_links $count($class)
    set flop_distance [expr {$flop_distance + $class_distance($class)}]
    set flop_wire [expr {$flop_wire + $class_wire($class)}]
  }
}
puts $report ""
puts $report [format "Links with a shared net: %d, whose shared wire is %.1f um." $shared_links $shared_wire]
if {$unwired > 0} {
  puts $report "Nets on the chains without a routed wire: $unwired."
}

puts $report ""
puts $report [format "%5s  %-28s %-36s %s" chain "lockup latch" "latch clock" "launching flop's clock"]
foreach lockup $lockups {
  lassign $lockup chain name latch_net launch_net
  puts $report [format "%5d  %-28s %-36s %s" $chain $name $latch_net $launch_net]
}

puts $report ""
puts $report [format "%5s %6s %7s %13s %13s  %s" chain flops leaves "leaf changes" "tree changes" "last flop"]
set total_leaves 0
set total_changes 0
set total_tree_changes 0
set all_leaves [dict create]
for {set chain 0} {$chain < 16} {incr chain} {
  lassign [lindex $chains $chain] members ended
  set leaves [dict create]
  set changes 0
  set previous_net ""
  foreach inst $members {
    set clock [[$inst findITerm CLK] getNet]
    set clock_name [expr {$clock eq "NULL" ? "" : [$clock getName]}]
    dict set leaves $clock_name 1
    dict set all_leaves $clock_name 1
    if {$previous_net ne "" && $clock_name ne $previous_net} { incr changes }
    set previous_net $clock_name
  }
  set tree_changes 0
  foreach link $links {
    if {[lindex $link 0] == $chain && [lindex $link 1] eq "tree"} { incr tree_changes }
  }
  incr total_leaves [dict size $leaves]
  incr total_changes $changes
  incr total_tree_changes $tree_changes
  puts $report [format "%5d %6d %7d %13d %13d  %s" $chain [llength $members] [dict size $leaves] $changes \
    $tree_changes [expr {[llength $members] ? [[lindex $members end] getName] : "-"}]]
}
puts $report [format "%5s %6d %7d %13d %13d" total [dict size $flop_chain] $total_leaves $total_changes $total_tree_changes]
puts $report ""
puts $report "The total of leaves counts a leaf once for each chain that visits it."
puts $report "The chains visit [dict size $all_leaves] leaf nets in all."
close $report

# VERDICT
foreach class $classes {
  lappend notes [format "%s: %d links, %.1f um apart, %.1f um of own wire" [dict get $class_names $class] \
    $count($class) $class_distance($class) $class_wire($class)]
}
lappend notes "$total_changes leaf changes, $total_leaves leaves over the chains ([dict size $all_leaves] distinct)"
lappend notes [expr {$routed ? "wire from the routed nets" : "not routed, wire lengths are 0"}]
lappend notes "report $report_file"
foreach note $notes {
  puts "Chain check: $note"
}
foreach failure $failures {
  puts "Chain check: FAIL $failure"
}
if {[llength $failures] > 0} {
  puts "Chain check: FAIL"
  exit 1
}
puts "Chain check: PASS"
