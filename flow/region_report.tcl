set report_lines {}

proc say {text} {
  puts "Region report: $text"
  lappend ::report_lines "Region report: $text"
}

proc give_up {reason} {
  puts "Region report: FAIL $reason"
  exit 1
}

# DATABASE
foreach name {REGION_DB REGION_REPORT MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name is not set"
  }
}
set results $::env(RESULTS_DIR)
if {[info exists ::env(REGION_RESULTS)] && $::env(REGION_RESULTS) ne ""} {
  set results $::env(REGION_RESULTS)
}
set database [file join $results $::env(REGION_DB)]
if {![file isfile $database]} {
  give_up "no database $database"
}
file delete -force $::env(REGION_REPORT)
read_db $database

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]

proc um {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}

proc um2 {value} {
  return [format %.2f [expr {double($value) / $::dbu / $::dbu}]]
}

proc percent {part whole} {
  if {$whole <= 0} {
    give_up "percentage of an empty area"
  }
  return [format %.1f%% [expr {100.0 * $part / $whole}]]
}

# GEOMETRY
proc clip {box frame} {
  lassign $box x0 y0 x1 y1
  lassign $frame fx0 fy0 fx1 fy1
  set x0 [expr {max($x0, $fx0)}]
  set y0 [expr {max($y0, $fy0)}]
  set x1 [expr {min($x1, $fx1)}]
  set y1 [expr {min($y1, $fy1)}]
  if {$x0 >= $x1 || $y0 >= $y1} {
    return {}
  }
  return [list $x0 $y0 $x1 $y1]
}

# Union of a few boxes
proc union_area {boxes} {
  set xs {}
  set ys {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set area 0.0
  for {set i 1} {$i < [llength $xs]} {incr i} {
    set x_low [lindex $xs [expr {$i - 1}]]
    set x_high [lindex $xs $i]
    for {set j 1} {$j < [llength $ys]} {incr j} {
      set y_low [lindex $ys [expr {$j - 1}]]
      set y_high [lindex $ys $j]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x0 <= $x_low && $x_high <= $x1 && $y0 <= $y_low && $y_high <= $y1} {
          set area [expr {$area + double($x_high - $x_low) * ($y_high - $y_low)}]
          break
        }
      }
    }
  }
  return $area
}

proc clipped {boxes frame} {
  set inside {}
  foreach box $boxes {
    set part [clip $box $frame]
    if {$part ne {}} {
      lappend inside $part
    }
  }
  return $inside
}

# MACROS
set queues {}
set rams {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    give_up "macro [$inst getName] is not placed"
  }
  set box [$inst getBBox]
  lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$master getName] eq "fakeregfile_128x64"} {
    lappend queues $inst
  } elseif {[$master getName] eq $::env(LAYOUT_REPLAY_MACRO)} {
    lappend rams $inst
  } else {
    give_up "unexpected macro [$inst getName] ([$master getName])"
  }
}
if {[llength $queues] != 4 || [llength $rams] != $::env(LAYOUT_REPLAY_COUNT)} {
  give_up "expected 4 VC queues and $::env(LAYOUT_REPLAY_COUNT) replay RAMs, found [llength $queues] and [llength $rams]"
}
set halos {}
foreach box $macros {
  lassign $box x0 y0 x1 y1
  lappend halos [list [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]]
}

set queue_west [tcl::mathfunc::min {*}[lmap inst $queues {[$inst getBBox] xMin}]]
set queue_east [tcl::mathfunc::max {*}[lmap inst $queues {[$inst getBBox] xMax}]]
set rams [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $rams]
set west_ram [lindex $rams 0]
set east_ram [lindex $rams end]
set west_box [$west_ram getBBox]
set east_box [$east_ram getBBox]
set ram_bottom [expr {max([$west_box yMin], [$east_box yMin])}]
set ram_top [expr {min([$west_box yMax], [$east_box yMax])}]
if {$ram_bottom >= $ram_top} {
  give_up "the replay RAMs share no rows"
}

# REGIONS
set region_names {ingress queues scheduler replay egress}
set edges [list [$core xMin] [expr {$queue_west - $halo_x}] [expr {$queue_east + $halo_x}] \
  [expr {[$west_box xMin] - $halo_x}] [expr {[$east_box xMax] + $halo_x}] [$core xMax]]
for {set i 1} {$i < [llength $edges]} {incr i} {
  if {[lindex $edges $i] <= [lindex $edges [expr {$i - 1}]]} {
    give_up "the macros are not in the order ingress, queues, scheduler, replay pair, egress\
      (band edges [lmap edge $edges {um $edge}] um)"
  }
}
set bands {}
foreach name $region_names low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
  dict set bands $name [list $low [$core yMin] $high [$core yMax]]
}

set pin_bands {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend pin_bands [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $pin_bands] == 0} {
  give_up "no soft placement blockages (pin bands)"
}

# CELL CLASSES
# Module prefixes come first, so that a buffer kept inside a module counts
# with it. The reset synchronizers go with the top level, ahead of u_apb*.
set classes {
  top       {_* u_*_rst_sync* scan_lockup_*}
  spares    {spare_*}
  egress    {u_egress* u_gear*}
  control   {u_sched* u_credit* u_stamp* u_replay* u_arb* u_wrr*}
  apb       {u_apb*}
  ingress   {u_ingress* u_vc*}
  clock     {clkbuf* clkload* CTS* cts* macro_clock*}
  hold      {hold*}
  port      {input* output* port_buffer*}
  repair    {rebuffer* load_slew* remap* split* wire* max_cap* max_length* clone* fanout*}
}
set class_names [concat [dict keys $classes] other]

proc skipped_master {master} {
  if {[$master isBlock]} {
    return 1
  }
  if {[string match CORE_SPACER* [$master getType]] || [string match *WELLTAP* [$master getType]]} {
    return 1
  }
  foreach pattern {DECAP* TAPCELL* FILL*} {
    if {[string match $pattern [$master getName]]} {
      return 1
    }
  }
  return 0
}

# Clock tree by structure
# The walk goes back from every clock pin of a flop, clock gate, latch or macro
# through single-input drivers, so that the buffers of the clock ports and of
# the macro clock pins count with the tree whatever their names.
set clock_drivers [dict create]
set clock_nets {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "CLOCK" && [$mterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
      lappend clock_nets [$iterm getNet]
    }
  }
}
set seen_nets [dict create]
while {[llength $clock_nets] > 0} {
  set net [lindex $clock_nets end]
  set clock_nets [lrange $clock_nets 0 end-1]
  if {[dict exists $seen_nets [$net getName]]} continue
  dict set seen_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[[$driver getMaster] isBlock]} continue
    dict set clock_drivers [$driver getName] 1
    set inputs {}
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    if {[llength $inputs] == 1} {
      lappend clock_nets [lindex $inputs 0]
    }
  }
}

proc class_of {name} {
  dict for {class patterns} $::classes {
    if {$class eq "clock" && [dict exists $::clock_drivers $name]} {
      return clock
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $class
      }
    }
  }
  return other
}

# CELL AREA
set cell_area [dict create]
set cell_count [dict create]
foreach class $class_names {
  dict set cell_area $class 0.0
  dict set cell_count $class 0
  foreach region $region_names {
    dict set region_area $region $class 0.0
  }
}
set other_prefixes [dict create]
set skipped 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[skipped_master $master]} {
    incr skipped
    continue
  }
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    incr unplaced
    continue
  }
  set name [$inst getName]
  set class [class_of $name]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  dict set cell_area $class [expr {[dict get $cell_area $class] + $area}]
  dict incr cell_count $class

  set x [[$inst getBBox] xCenter]
  set region [lindex $region_names end]
  foreach candidate $region_names high [lrange $edges 1 end] {
    if {$x < $high} {
      set region $candidate
      break
    }
  }
  dict set region_area $region $class [expr {[dict get $region_area $region $class] + $area}]

  if {$class eq "other"} {
    set prefix "(no letters)"
    regexp {^[A-Za-z_]*[A-Za-z]} $name prefix
    dict lappend other_prefixes $prefix $area
  }
}
if {$unplaced > 0} {
  give_up "$unplaced cells are not placed"
}

say "database $database"
say "core [um [$core dx]] x [um [$core dy]] um, macro halo [um $halo_x] x [um $halo_y] um,\
  replay RAMs [join [lmap ram $rams {$ram getName}] {, }]"
say "cells skipped as fill, decap, tap or spacer: $skipped"
set total_area 0.0
set total_count 0
foreach class $class_names {
  say [format "cell area %-8s %9s um2 %6d cells" $class [um2 [dict get $cell_area $class]] [dict get $cell_count $class]]
  set total_area [expr {$total_area + [dict get $cell_area $class]}]
  incr total_count [dict get $cell_count $class]
}
say [format "cell area %-8s %9s um2 %6d cells" total [um2 $total_area] $total_count]
if {$total_count == 0} {
  give_up "no cells to report"
}

set ranked {}
dict for {prefix areas} $other_prefixes {
  lappend ranked [list $prefix [llength $areas] [tcl::mathop::+ {*}$areas]]
}
set ranked [lsort -real -decreasing -index 2 $ranked]
if {[llength $ranked] == 0} {
  say "unclassified prefixes: none"
}
foreach entry [lrange $ranked 0 9] {
  lassign $entry prefix count area
  say [format "unclassified prefix %-24s %9s um2 %6d cells" $prefix [um2 $area] $count]
}

# REGION AREAS
foreach region $region_names {
  set band [dict get $bands $region]
  set blocked [clipped $halos $band]
  lassign $band x0 y0 x1 y1
  set rows [expr {double($x1 - $x0) * ($y1 - $y0) - [union_area $blocked]}]
  set pins [expr {[union_area [concat $blocked [clipped $pin_bands $band]]] - [union_area $blocked]}]
  set cells [tcl::mathop::+ {*}[dict values [dict get $region_area $region]]]
  if {$rows <= 0} {
    give_up "region $region has no rows"
  }
  say "region $region (x [um $x0] to [um $x1] um): rows [um2 $rows] um2, pin bands [um2 $pins] um2,\
    cells [um2 $cells] um2, density [percent $cells $rows], [percent $cells [expr {$rows - $pins}]] without pin bands"
}
say [format "%-9s %s" "um2" [join [lmap class $class_names {format %8s $class}] " "]]
foreach region $region_names {
  say [format "%-9s %s" $region [join [lmap class $class_names {format %8s [um2 [dict get $region_area $region $class]]}] " "]]
}

# M6 TRACKS OVER THE RAMS
set m6 [$tech findLayer M6]
if {$m6 eq "NULL" || [$m6 getDirection] ne "HORIZONTAL"} {
  give_up "no horizontal M6 layer"
}
set grid [$block findTrackGrid $m6]
if {$grid eq "NULL"} {
  give_up "no M6 track grid"
}
set tracks {}
foreach y [$grid getGridY] {
  if {$y >= $ram_bottom && $y <= $ram_top} {
    lappend tracks $y
  }
}
if {[llength $tracks] == 0} {
  give_up "no M6 tracks over the replay RAMs"
}

# A track counts as taken when a minimum-width wire on it would sit closer to
# a strap than the wide-metal spacing of that strap.
set pair_low [$west_box xMin]
set pair_high [$east_box xMax]
set track_half [expr {[$m6 getWidth] / 2}]
set straps 0
set taken [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m6} continue
      if {[$box xMax] <= $pair_low || [$box xMin] >= $pair_high} continue
      if {[$box yMax] <= $ram_bottom || [$box yMin] >= $ram_top} continue
      incr straps
      set spacing [$m6 getSpacing [$box getDY] [$box getDX]]
      foreach y $tracks {
        if {$y + $track_half + $spacing > [$box yMin] && $y - $track_half - $spacing < [$box yMax]} {
          dict set taken $y 1
        }
      }
    }
  }
}
if {$straps == 0} {
  give_up "no M6 supply straps over the replay RAMs"
}
set free_tracks [expr {[llength $tracks] - [dict size $taken]}]
say "M6 tracks over the RAMs (y [um $ram_bottom] to [um $ram_top] um): [llength $tracks],\
  [dict size $taken] taken by $straps supply straps, $free_tracks free"

# CROSSING NETS
if {[llength $rams] == 1} {
  set spans [dict create "RAM" [list $pair_low $pair_high]]
} else {
  set spans [dict create \
    "west RAM" [list [$west_box xMin] [$west_box xMax]] \
    "east RAM" [list [$east_box xMin] [$east_box xMax]] \
    "pair" [list $pair_low $pair_high]]
}

proc pin_box {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  if {[llength $xs] < 2} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# M6 runs of one net
set wire_shapes [odb::dbWireShapeItr]
set wire_shape [odb::dbShape]

proc m6_runs {wire} {
  set pieces [dict create]
  set shapes $::wire_shapes
  set shape $::wire_shape
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia] || [$shape getTechLayer] ne $::m6} continue
    if {[$shape getDX] <= [$shape getDY]} continue
    dict lappend pieces [expr {([$shape yMin] + [$shape yMax]) / 2}] [list [$shape xMin] [$shape xMax]]
  }
  set runs {}
  dict for {y intervals} $pieces {
    set intervals [lsort -integer -index 0 $intervals]
    lassign [lindex $intervals 0] low high
    foreach interval [lrange $intervals 1 end] {
      lassign $interval next_low next_high
      if {$next_low <= $high} {
        set high [expr {max($high, $next_high)}]
      } else {
        lappend runs [list $y $low $high]
        set low $next_low
        set high $next_high
      }
    }
    lappend runs [list $y $low $high]
  }
  return $runs
}

set routed 0
dict for {span range} $spans {
  dict set estimated $span 0
  dict set crossing $span 0
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set box [pin_box $net]
  if {$box ne {}} {
    lassign $box x0 y0 x1 y1
    dict for {span range} $spans {
      lassign $range low high
      if {$x0 <= $low && $x1 >= $high && $y0 <= $ram_top && $y1 >= $ram_bottom} {
        dict incr estimated $span
      }
    }
  }

  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed
  set extent [$wire getBBox]
  if {!([$extent xMin] <= [$west_box xMin] && [$extent xMax] >= [$west_box xMax]) &&
      !([$extent xMin] <= [$east_box xMin] && [$extent xMax] >= [$east_box xMax])} continue
  set runs [m6_runs $wire]
  dict for {span range} $spans {
    lassign $range low high
    foreach run $runs {
      lassign $run y run_low run_high
      if {$y >= $ram_bottom && $y <= $ram_top && $run_low <= $low && $run_high >= $high} {
        dict incr crossing $span
        break
      }
    }
  }
}

dict for {span count} $crossing {
  if {$routed == 0} {
    say "M6 crossings of the $span: not routed, no signal net has wires"
  } else {
    say "M6 crossings of the $span: $count nets, [percent $count $free_tracks] of the free tracks\
      ($routed nets routed)"
  }
}
dict for {span count} $estimated {
  say "crossing estimate for the $span: $count nets with pins on both sides over the RAMs' rows,\
    [percent $count $free_tracks] of the free tracks"
}

# REPORT FILE
file mkdir [file dirname $::env(REGION_REPORT)]
set channel [open $::env(REGION_REPORT) w]
puts $channel [join $report_lines \n]
close $channel
