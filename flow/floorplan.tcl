# CORE SIZE
# The outline comes as fixed figures from the layout's settings: both speed
# grades of a layout have the same footprint and pins, so the core is not
# sized again from the netlist. The utilization at the start, with each plain
# flop counted at the area of the scan flop that replaces it after the
# floorplan, is reported.
if {[llength $::env(LAYOUT_CORE)] != 3} {
  error "Floorplan: LAYOUT_CORE must give width, height and margin, not '$::env(LAYOUT_CORE)'"
}
lassign $::env(LAYOUT_CORE) core_width core_height core_margin

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} $name -> drive suffix]} {
    set twin [$db findMaster SDFHx${drive}_$suffix]
    if {$twin ne "NULL"} { set master $twin }
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

foreach {figure step} [list $core_width $site_width $core_height $row_height] {
  if {abs($figure / $step - round($figure / $step)) > 1e-6} {
    error "Floorplan: $figure um is not a whole number of $step um steps"
  }
}

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_margin $core_margin \
  [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

puts [format "Floorplan: cells %.1f um2 (scan flops counted), macros %.1f um2" $cell_area $macro_area]
puts [format "Floorplan: core %.3f x %.3f um at %.1f%%, die %s" \
  $core_width $core_height [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] $::env(DIE_AREA)]
