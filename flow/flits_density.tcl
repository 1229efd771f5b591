# DENSITY OF THE ECO'S ROWS
# Logic cell area over row area in the box that holds the new cells, and in
# the densest 10 um tile of it, for one database. The ECO layout's session
# writes the box, which the start's session then reads. Fill and decaps do
# not count.
read_db $::env(DENSITY_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

if {[info exists ::env(DENSITY_CELLS)]} {
  set channel [open $::env(DENSITY_CELLS)]
  set names [split [string trim [read $channel]] \n]
  close $channel
  set xs {}
  set ys {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "Flits density: FAIL no cell $name" }
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set area [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  set channel [open $::env(DENSITY_BOX) w]
  puts $channel $area
  close $channel
} else {
  set channel [open $::env(DENSITY_BOX)]
  set area [string trim [read $channel]]
  close $channel
}
lassign $area x0 y0 x1 y1

set tile [expr {10 * $dbu}]
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $y0 || [$box yMin] >= $y1} continue
  set width [[$row getSite] getWidth]
  for {set x [$box xMin]} {$x < [$box xMax]} {incr x $width} {
    if {$x < $x0 || $x >= $x1} continue
    dict incr rows [expr {($x - $x0) / $tile}],[expr {([$box yMin] - $y0) / $tile}] [expr {$width * [$box dy]}]
  }
}
set cells [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  set box [$inst getBBox]
  if {[$box xMin] < $x0 || [$box xMin] >= $x1 || [$box yMin] < $y0 || [$box yMin] >= $y1} continue
  dict incr cells [expr {([$box xMin] - $x0) / $tile}],[expr {([$box yMin] - $y0) / $tile}] \
    [expr {[$master getWidth] * [$master getHeight]}]
}
set used 0
set free 0
set worst 0.0
dict for {key row_area} $rows {
  set cell_area [expr {[dict exists $cells $key] ? [dict get $cells $key] : 0}]
  incr used $cell_area
  incr free $row_area
  if {$row_area > 0.25 * $tile * $tile} { set worst [expr {max($worst, double($cell_area) / $row_area)}] }
}
puts [format "Flits density: %s, box of the new cells %.1f x %.1f um at (%.1f, %.1f), rows %.1f%% full, densest 10 um tile %.1f%%" \
  $::env(DENSITY_LABEL) [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}] \
  [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {100.0 * $used / $free}] [expr {100.0 * $worst}]]
