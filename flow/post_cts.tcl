source [file join [file dirname [info script]] clock_sinks.tcl]
source [file join [file dirname [info script]] hold_tag.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival, so the constraints are read
# again now that the clocks are propagated.
set ::clock_tree_built 1
source $::env(FUNC_SDC)

# MACROS ON THE REGISTER TREE
# Each macro gets a clock buffer of its own beside its clock pins, fed from the
# net that feeds the nearest register leaf of its tree. A leaf is taken only
# where no clock gate lies between it and the port, and the buffer stands in for
# a leaf buffer, so the macro is clocked with the registers around it.
proc gated_leaf {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} { return 0 }
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return 1 }
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} { return 1 }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return 1 }
    set net [$input getNet]
  }
  return 1
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {[dict exists $leaves [$net getName]]} continue
  set driver [driver_of $net]
  if {$driver eq "NULL" || [gated_leaf $net]} continue
  set feed [[$driver getInst] findITerm A]
  if {$feed eq "NULL" || [$feed getNet] eq "NULL"} continue
  lassign [$driver getAvgXY] found x y
  dict set leaves [$net getName] [list [clock_source [$inst findITerm CLK]] $x $y \
    [[$feed getNet] getName] [[$driver getInst] getMaster]]
}

set macro_drivers {}
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name tree
  set macro [$block findInst $inst_name]
  set iterm [$macro findITerm $pin_name]
  if {![dict exists $macro_drivers $inst_name]} {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    dict for {net_name place} $leaves {
      lassign $place leaf_tree x y
      if {$leaf_tree ne $tree} continue
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net_name
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "no ungated $tree leaf for $inst_name/$pin_name"
    }
    lassign [dict get $leaves $best] leaf_tree x y feed_name master

    # Just outside the halo, on the side of the macro that holds the pin.
    set box [$macro getBBox]
    set gap [expr {3 * $dbu}]
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
      set x [expr {[$box xMin] - $gap}]
    } else {
      set x [expr {[$box xMax] + $gap}]
    }
    set name "macro_clock_[dict size $macro_drivers]"
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    $buffer setLocation $x [expr {max($pin_y, [[$block getCoreArea] yMin])}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [$block findNet $feed_name]
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    dict set macro_drivers $inst_name $net
    puts [format "Macro clock: %s fed from %s, beside leaf %s" $inst_name $feed_name $best]
  }
  $iterm connect [dict get $macro_drivers $inst_name]
}
estimate_parasitics -placement

# A macro's clock pins load its buffer more than a register cluster, and its
# feed net can lie far off, so each buffer climbs the tree, one level a step,
# until the macro is clocked no later than the mean of the registers. Where the
# level below is nearer that mean and at most 10 ps late, it goes back there.
proc register_mean {tree} {
  set values {}
  foreach entry [clock_sink_arrivals [clock_sink_pins]] {
    lassign $entry name entry_tree arrival
    if {$entry_tree eq $tree && [string match */CLK $name]} { lappend values $arrival }
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name tree
  set macro_target($inst_name) [register_mean $tree]
}
dict for {inst_name net} $macro_drivers {
  set pin [lindex [$net getITerms] end]
  set pin_name "$inst_name/[[$pin getMTerm] getName]"
  set input [[[driver_of $net] getInst] findITerm A]
  set goal $macro_target($inst_name)
  set feeds {}
  for {set level 0} {$level < 8} {incr level} {
    set arrival [get_property [get_pins $pin_name] arrival_max_rise]
    lappend feeds [list [$input getNet] $arrival]
    if {$arrival <= $goal} break
    set upper [driver_of [$input getNet]]
    if {$upper eq "NULL" || [[$upper getInst] findITerm A] eq "NULL"} break
    $input connect [[[$upper getInst] findITerm A] getNet]
    estimate_parasitics -placement
  }
  if {[llength $feeds] > 1} {
    lassign [lindex $feeds end-1] previous_net previous_arrival
    if {$previous_arrival - $goal <= 10 && $previous_arrival - $goal < $goal - $arrival} {
      $input connect $previous_net
      estimate_parasitics -placement
      set arrival $previous_arrival
      incr level -1
    }
  }
  puts [format "Macro clock: %s at %.1f ps, registers at %.1f ps, %d levels up" \
    $inst_name $arrival $goal $level]
}

# ROOT PADDING
# In shift one source drives all three trees, so the tx_clk and pclk roots get
# buffers at their ports until their mean arrival meets core_clk's.
set pad_cell BUFx4_ASAP7_75t_L
set core [$block getCoreArea]
set sinks [clock_sink_pins]
set target [dict get [clock_tree_figures [clock_sink_arrivals $sinks] core_clk] mean]
foreach port {tx_clk pclk} {
  set bterm [$block findBTerm $port]
  set box [$bterm getBBox]
  set x [expr {min(max([$box xCenter], [$core xMin] + 2 * $dbu), [$core xMax] - 2 * $dbu) / double($dbu)}]
  set y [expr {min(max([$box yCenter], [$core yMin] + 2 * $dbu), [$core yMax] - 2 * $dbu) / double($dbu)}]
  set mean [dict get [clock_tree_figures [clock_sink_arrivals $sinks] $port] mean]
  set step 0.0
  set count 0
  while {$target - $mean > $step / 2 && $count < 40} {
    incr count
    insert_buffer -buffer_cell $pad_cell -net [get_nets [[$bterm getNet] getName]] \
      -location [list $x $y] -buffer_name ${port}_pad -net_name ${port}_pad
    estimate_parasitics -placement
    set last $mean
    set mean [dict get [clock_tree_figures [clock_sink_arrivals $sinks] $port] mean]
    set step [expr {$mean - $last}]
  }
  puts [format "Root padding: %s takes %d buffers, mean arrival %.1f ps against %.1f ps" \
    $port $count $mean $target]
}

source [file join [file dirname [info script]] scan_restitch.tcl]

# Padding moved the mean arrivals, and the port budgets with them.
source $::env(FUNC_SDC)
estimate_parasitics -placement

proc report_trees {title} {
  set arrivals [clock_sink_arrivals [clock_sink_pins]]
  set report [open $::env(REPORTS_DIR)/4_clock_trees.rpt a]
  puts $report "$title"
  puts $report [format "%-10s %6s %10s %10s %10s %8s" tree sinks earliest mean insertion skew]
  foreach tree {core_clk tx_clk pclk shift_clk} {
    set figures [clock_tree_figures $arrivals $tree]
    set line [format "%-10s %6d %10.1f %10.1f %10.1f %8.1f" $tree [dict get $figures sinks] \
      [dict get $figures earliest] [dict get $figures mean] [dict get $figures insertion] [dict get $figures skew]]
    puts $report $line
    puts "Clock trees: $line"
  }
  puts $report ""
  close $report
}
file delete $::env(REPORTS_DIR)/4_clock_trees.rpt
report_trees "Slow corner, placement parasitics, before timing repair"

# SETUP
# The setup repair also mends hold within its margin. Its hold buffers are
# the new cells that it names hold<N>, and they join the account.
proc setup_repair_tagged {report} {
  hold_tag_mark
  repair_timing_helper -setup
  set added {}
  foreach inst [hold_tag_new] {
    if {[regexp {^hold[0-9]} [$inst getName]]} { lappend added $inst }
  }
  hold_tag_record $added $report
  foreach inst $added {
    odb::dbStringProperty_create $inst hold_mode func
    odb::dbStringProperty_create $inst hold_stage setup_repair
  }
  hold_tag_sized [hold_tag_resized] func
}
setup_repair_tagged $::env(REPORTS_DIR)/4_hold_setup_first.rpt

# HOLD CELLS
# The platform bars every xp cell, the hold buffers HB1xp67 to HB4xp67 among
# them. They give more delay for their area than BUFx2, so hold repair may use
# them, and setup repair may not.
set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
unset_dont_use $hold_cells

# HOLD, FUNCTIONAL MODE
# The repair's default cap of 20% more cells stopped it with misses left, which
# the shift pass then took as its own.
hold_tag_mark
repair_timing_helper -hold -max_buffer_percent 30
hold_tag_record [hold_tag_new] $::env(REPORTS_DIR)/4_hold_func.rpt
foreach inst [hold_tag_new] {
  odb::dbStringProperty_create $inst hold_mode func
}
hold_tag_sized [hold_tag_resized] func

# HOLD, SHIFT MODE
# The scan enable is left free, because the timer passes no clock through a
# clock gate whose test enable is held at 1.
source $::env(SHIFT_SDC)
unset_case_analysis [get_ports scan_en]

# The functional bounds on the reset and scan ports stay in the session, where
# they would meet the shift budgets as setup misses that are not real, and hold
# repair would spend functional slack on them. They are taken out for this pass
# and come back with the functional constraints.
unset_path_exceptions -from [all_inputs]
unset_path_exceptions -to [all_outputs]
estimate_parasitics -placement
hold_tag_mark
repair_timing_helper -hold -max_buffer_percent 30
hold_tag_record [hold_tag_new] $::env(REPORTS_DIR)/4_hold_shift.rpt
# The functional constraints check no hold on the reset and scan ports, so the
# setup repair below would take these buffers out again.
foreach inst [hold_tag_new] {
  odb::dbStringProperty_create $inst hold_mode shift
  set_dont_touch [get_cells [$inst getName]]
}
hold_tag_sized [hold_tag_resized] shift

# BACK TO THE FUNCTIONAL MODE
set_dont_use $hold_cells
source $::env(FUNC_SDC)
estimate_parasitics -placement
setup_repair_tagged $::env(REPORTS_DIR)/4_hold_setup_last.rpt
detailed_placement
check_placement -verbose

# PORT BUFFERS AFTER REPAIR
# Where the legalizer in the repair placed every cell anew (DPL-9534), port
# buffers went back toward their loads. If any stands farther from its pin
# than the port check's 10 um, every port cell more than 5 um from its pin is
# set at the nearest row place to the pin, and the legalizer makes room.
proc port_cells {} {
  set block [ord::get_db_block]
  set clocks {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clocks [get_full_name $source] }
  }
  set cells {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getName] in $clocks} continue
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} continue
    set pin [$bterm getBBox]
    set inst [[lindex [$net getITerms] 0] getInst]
    set cell [$inst getBBox]
    set distance [expr {(abs([$cell xCenter] - [$pin xCenter]) + abs([$cell yCenter] - [$pin yCenter])) \
      / double([$block getDbUnitsPerMicron])}]
    lappend cells [list $inst [$pin xCenter] [$pin yCenter] $distance]
  }
  return $cells
}
proc port_farthest {} {
  return [tcl::mathfunc::max 0.0 {*}[lmap cell [port_cells] {lindex $cell 3}]]
}
set port_farthest [port_farthest]
if {$port_farthest > 10.0} {
  set moved 0
  foreach cell [port_cells] {
    lassign $cell inst pin_x pin_y distance
    if {$distance <= 5.0} continue
    set width [[$inst getMaster] getWidth]
    set best {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box dx] < $width} continue
      set start [expr {min(max($pin_x - $width / 2, [$box xMin]), [$box xMax] - $width)}]
      set gap [expr {abs($start + $width / 2 - $pin_x) + abs([$box yCenter] - $pin_y)}]
      if {$best eq "" || $gap < [lindex $best 0]} {
        set best [list $gap $start [$box yMin] [$row getOrient]]
      }
    }
    lassign $best gap x y orientation
    $inst setOrient $orientation
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
  }
  detailed_placement
  check_placement -verbose
  puts [format "Port buffers: after repair the farthest stood %.1f um from its pin; %d moved back, now %.1f um" \
    $port_farthest $moved [port_farthest]]
}
estimate_parasitics -placement
report_trees "Slow corner, placement parasitics, after timing repair"

# SCAN ENABLE TREE
# Placement repair builds it for the enable's 5 ns bound, and the log shows its
# size after the hold buffers.
set scan_buffers 0
set scan_fanout 0
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    incr loads
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      incr scan_buffers
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      }
    }
  }
  set scan_fanout [expr {max($scan_fanout, $loads)}]
}
puts "Scan enable tree: $scan_buffers buffers, largest fanout $scan_fanout"
