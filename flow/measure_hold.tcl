# The hold-buffer account of one mode at one corner: every cell that a hold
# pass inserted or sized, by the class of the endpoints that it protects,
# against the specification's budget of 8% of standard-cell area. A buffer is
# needed here when the hold slack through it is smaller than its own delay,
# so that the path would fail without it.
set budget_pct 8.0
source [file join [file dirname [info script]] measure_views.tcl]
source [file join [file dirname [info script]] hold_buffers.tcl]

set cell_area [hold_cell_area]
set failures {}

# A figure is a number, none for a pin that no path of this mode reaches, or
# "" where the timer gives nothing that reads as either.
proc figure {object property} {
  set value [string tolower [get_property $object $property]]
  if {$value in {inf +inf}} {
    return none
  }
  if {![string is double -strict $value] || $value in {nan -nan -inf}} {
    return ""
  }
  if {abs($value) >= 1e29} {
    return none
  }
  return $value
}

proc pin_objects {names} {
  set objects {}
  foreach name $names {
    lappend objects {*}[expr {[string first / $name] < 0 ? [get_ports $name] : [get_pins $name]}]
  }
  return $objects
}

proc path_slack {output names} {
  set paths [find_timing_paths -path_delay min -through $output -to [pin_objects $names] -group_path_count 1]
  if {[llength $paths] == 0} { return none }
  return [get_property [lindex $paths 0] slack]
}

# CELLS
set pass_mode [dict create func func shift shift eco_func func eco_shift shift untagged ""]
set rows [dict create]
foreach class $hold_classes {
  dict set rows $class [dict create buffers 0 area 0.0 needed 0 passes [dict create]]
}
set untagged {}
set cell_lines {}
set mixed {}
set untimed 0
set macro_launched 0
set counted 0
foreach entry [hold_cells] {
  lassign $entry inst pass
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$pass eq "untagged"} {
    lappend untagged $name
  }
  if {![hold_is_buffer $inst]} {
    lappend failures "$name ($master) is counted as a hold cell but is no buffer or inverter"
    continue
  }
  set groups [hold_load_classes $inst]
  if {[dict size $groups] == 0} {
    lappend failures "$name drives no endpoint"
    continue
  }

  # Slack and delay per edge at the output. An inverter's output edge
  # follows the other edge at its input.
  set output [get_pins $name/Y]
  set input [get_pins $name/A]
  set inverting [string match INV* $master]
  set readable 1
  foreach edge {rise fall} other {fall rise} {
    set slack($edge) [figure $output slack_min_$edge]
    set out_arrival [figure $output arrival_min_$edge]
    set in_arrival [figure $input arrival_min_[expr {$inverting ? $other : $edge}]]
    if {$slack($edge) eq "" || $out_arrival in {"" none} || $in_arrival in {"" none}} {
      set readable 0
      break
    }
    set delay($edge) [expr {$out_arrival - $in_arrival}]
  }
  if {!$readable} {
    lappend failures "$name has no hold timing to read (slack or arrival missing at A or Y)"
    continue
  }
  set timed [expr {$slack(rise) ne "none" || $slack(fall) ne "none"}]
  if {!$timed} {
    if {[dict get $pass_mode $pass] eq [lindex [split $mode _] 0]} {
      lappend failures "$name has no hold check through it in $mode, the mode whose repair added it"
      continue
    }
    incr untimed
  }
  set needed 0
  foreach edge {rise fall} {
    if {$slack($edge) ne "none" && $slack($edge) < $delay($edge)} { set needed 1 }
  }

  # A cell in front of endpoints of several classes counts in the class of its
  # worst path.
  set classes [dict keys $groups]
  if {[llength $classes] > 1} {
    set best ""
    foreach class $hold_classes {
      if {![dict exists $groups $class]} continue
      set class_slack [path_slack $output [dict get $groups $class]]
      if {$best eq "" || ($class_slack ne "none" && ($best_slack eq "none" || $class_slack < $best_slack))} {
        set best $class
        set best_slack $class_slack
      }
    }
    lappend mixed "$name [join $classes +] -> $best"
    set class $best
  } else {
    set class [lindex $classes 0]
  }

  lappend cell_lines [format "%s %s %s %s %d %s %s %.2f %.2f" $name $master $class $pass $needed \
    $slack(rise) $slack(fall) $delay(rise) $delay(fall)]

  incr macro_launched [hold_macro_launch $inst]

  set row [dict get $rows $class]
  dict incr row buffers
  dict set row area [expr {[dict get $row area] + [hold_area $inst]}]
  dict incr row needed $needed
  set passes [dict get $row passes]
  dict incr passes $pass
  dict set row passes $passes
  dict set rows $class $row
  incr counted
}
if {[llength $untagged] > 0} {
  lappend failures "[llength $untagged] hold cells have no hold_cause tag: [join $untagged]"
}
if {$counted == 0} {
  lappend failures "no hold cell found"
}

# WORST PATH OF THE MODE
# One path comes back for each path group, and the least slack of them counts.
set worst ""
set worst_end none
foreach path [find_timing_paths -path_delay min -group_path_count 1] {
  set group_slack [get_property $path slack]
  if {![string is double -strict $group_slack]} continue
  if {$worst eq "" || $group_slack < $worst} {
    set worst $group_slack
    set worst_end [get_full_name [get_property $path endpoint]]
  }
}
set hold_verdict met
if {$worst eq ""} {
  lappend failures "no hold path is timed in $mode"
  set worst_text none
  set hold_verdict "not timed"
} else {
  set worst_text [format %.2f $worst]
  if {$worst < 0} {
    lappend failures "hold is missed in $mode by $worst_text ps at $worst_end"
    set hold_verdict missed
  }
}

# PORTS
# The least hold slack from the inputs and to the outputs, which the top
# inherits.
set port_worst [dict create]
foreach {side selection} [list inputs [list -from [all_inputs]] outputs [list -to [all_outputs]]] {
  set side_worst none
  set side_end none
  foreach path [find_timing_paths -path_delay min {*}$selection -group_path_count 1] {
    set group_slack [get_property $path slack]
    if {![string is double -strict $group_slack] || abs($group_slack) >= 1e29} continue
    if {$side_worst eq "none" || $group_slack < $side_worst} {
      set side_worst $group_slack
      set side_end "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
    }
  }
  if {$side_worst ne "none"} { set side_worst [format %.2f $side_worst] }
  dict set port_worst $side [list $side_worst $side_end]
}

# REPORT
set total 0.0
set needed_total 0
set report_path [report_file 7_hold_${mode}_$corner]
set report [open $report_path w]
set lines [list "Hold cells in $mode at the $corner corner, [file tail $parasitics]" \
  [format "%-22s %8s %10s %7s %7s   %s" class buffers area_um2 share needed "by pass"]]
foreach class $hold_classes {
  set row [dict get $rows $class]
  set total [expr {$total + [dict get $row area]}]
  incr needed_total [dict get $row needed]
  set by_pass {}
  foreach pass $hold_passes {
    if {[dict exists $row passes $pass]} { lappend by_pass "$pass [dict get $row passes $pass]" }
  }
  lappend lines [format "%-22s %8d %10.2f %6.2f%% %7d   %s" $class [dict get $row buffers] \
    [dict get $row area] [expr {100.0 * [dict get $row area] / $cell_area}] [dict get $row needed] \
    [join $by_pass ", "]]
}
set share [expr {100.0 * $total / $cell_area}]
lappend lines [format "total %d cells, %.2f um2 of %.1f um2 of standard cells, %.2f%% against %.1f%%, %d needed here" \
  $counted $total $cell_area $share $budget_pct $needed_total]
lappend lines "cells in front of endpoints of more than one class: [llength $mixed]"
lappend lines "cells with no hold check through them in $mode: $untimed"
lappend lines "cells launched from a macro read port: $macro_launched"
lappend lines "worst hold slack in $mode: $worst_text ps at $worst_end, hold $hold_verdict"
dict for {side entry} $port_worst {
  lappend lines "worst hold slack from or to the $side: [lindex $entry 0] ps, [lindex $entry 1]"
}
foreach note $parasitics_notes {
  lappend lines "parasitics passed over: $note"
}
foreach line $lines {
  puts $line
  puts $report $line
}
foreach entry $mixed {
  puts $report "mixed: $entry"
}
close $report
set channel [open [file rootname $report_path].cells w]
puts $channel [join $cell_lines \n]
close $channel

set budget_verdict PASS
if {$share > $budget_pct} {
  lappend failures [format "hold cells take %.2f%% of standard-cell area, over %.1f%%" $share $budget_pct]
  set budget_verdict FAIL
}

# Figures for the account document.
# The sign-off record and this account are written by the same run, so
# changes to them alone do not mark the commit as modified.
if {[catch {exec git -C [file dirname [info script]] rev-parse --short HEAD} commit]} {
  set commit ""
} elseif {![catch {exec git -C [file dirname [info script]]/.. status --porcelain --untracked-files=no} changes]} {
  foreach line [split $changes \n] {
    if {$line ne "" && [lindex $line end] ni {runs/signoff.csv doc/hold_account.rst}} {
      set commit "$commit-dirty"
      break
    }
  }
} else {
  set commit ""
}
set figures [dict create mode $mode corner $corner stage $stage parasitics $parasitics \
  passed_over $parasitics_notes commit $commit cell_area $cell_area budget $budget_pct \
  rows $rows total $total share $share needed $needed_total cells $counted mixed [llength $mixed] \
  untimed $untimed macro_launched $macro_launched untagged $untagged worst $worst_text worst_end $worst_end hold_verdict $hold_verdict \
  budget_verdict $budget_verdict port_worst $port_worst failures [llength $failures]]
set channel [open [file rootname $report_path].dict w]
puts $channel $figures
close $channel

verdict "Hold account ($mode, $corner)" $failures
