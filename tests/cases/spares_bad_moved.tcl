# The cluster that alone reaches the most registers, moved 40 um east or west
# toward the middle of the core.
source [file join [file dirname [info script]] .. .. flow spare_plan.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clusters [dict create]
foreach inst [$block getInsts] {
  if {![spare_cell $inst]} continue
  dict lappend clusters [lindex [spare_name_parts [$inst getName]] 0] $inst
}
proc farthest {register cells} {
  set box [$register getBBox]
  set far 0
  foreach inst $cells {
    set other [$inst getBBox]
    set far [expr {max($far, abs([$box xCenter] - [$other xCenter]) + abs([$box yCenter] - [$other yCenter]))}]
  }
  return $far
}
set reach [expr {round($::spare_reach * $dbu)}]
set sole [dict create]
foreach register [$block getInsts] {
  if {[spare_cell $register] || ![regexp {^(SDF|DFF|DHL|DLL)} [[$register getMaster] getName]]} continue
  set reached {}
  dict for {cluster cells} $clusters {
    if {[farthest $register $cells] <= $reach} { lappend reached $cluster }
  }
  if {[llength $reached] == 1} { dict incr sole [lindex $reached 0] }
}
if {[dict size $sole] == 0} {
  error "no cluster is the only one in reach of a register"
}
set chosen [lindex [lsort -stride 2 -index 1 -integer -decreasing $sole] 0]
set core [$block getCoreArea]
set step [expr {round(40 * $dbu)}]
set first [lindex [dict get $clusters $chosen] 0]
if {[[$first getBBox] xCenter] > [$core xCenter]} { set step [expr {-$step}] }
foreach inst [dict get $clusters $chosen] {
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $step}] $y
}
puts "Spare case: cluster $chosen, alone in reach of [dict get $sole $chosen] registers, moved by [expr {double($step) / $dbu}] um"
