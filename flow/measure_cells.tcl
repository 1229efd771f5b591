# SLVT share of the logic cells (the specification's limit) and core
# utilization. The utilization ceiling of the layout's settings keeps room
# for the rows that a routed ECO needs, over the start, placement repair, the
# trees and hold buffers.
set slvt_limit_pct 35.0
set utilization_limit_pct $::env(LAYOUT_ROUTED_CEILING)
source [file join [file dirname [info script]] measure_views.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set cells 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "CORE_SPACER"} continue
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock] || $type in {CORE_WELLTAP ENDCAP}} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set slvt_pct [expr {100.0 * $slvt / $cells}]
set utilization_pct [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]

set lines [list [format "SLVT cells: %d of %d logic cells, %.1f%% against %.1f%%" $slvt $cells $slvt_pct $slvt_limit_pct] \
  [format "core utilization: %.1f%% (cells, taps and macros over the core) against %.1f%%" \
    $utilization_pct $utilization_limit_pct]]
set report [open [report_file 7_cells] w]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report

set failures {}
if {$slvt_pct > $slvt_limit_pct} {
  lappend failures [format "SLVT share %.1f%% is over %.1f%%" $slvt_pct $slvt_limit_pct]
}
if {$utilization_pct > $utilization_limit_pct} {
  lappend failures [format "core utilization %.1f%% is over %.1f%%" $utilization_pct $utilization_limit_pct]
}
verdict "Cell check" $failures
