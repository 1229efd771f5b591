# The hold-buffer account: every buffer that hold repair added, by the mode
# whose repair added it and by cause, against the specification's budget of 8%
# of standard-cell area. A buffer counts as needed at this corner when the hold
# slack through it is smaller than its own delay, so that the path would fail
# without it.
set budget_pct 8.0
source [file join [file dirname [info script]] measure_views.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc area_of {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set cell_area 0.0
set buffers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
  set cell_area [expr {$cell_area + [area_of $master]}]
  set cause [odb::dbStringProperty_find $inst hold_cause]
  if {$cause eq "NULL"} continue
  set mode [odb::dbStringProperty_find $inst hold_mode]
  lappend buffers [list $inst [$cause getValue] [expr {$mode eq "NULL" ? "func" : [$mode getValue]}]]
}

proc needed {inst} {
  set output [get_pins [$inst getName]/Y]
  set input [get_pins [$inst getName]/A]
  set slack [get_property $output slack_min]
  set delay [expr {[get_property $output arrival_min_rise] - [get_property $input arrival_min_rise]}]
  return [expr {[string is double -strict $slack] && $slack < $delay}]
}

set rows {}
set worst {}
foreach mode {func shift} {
  if {$mode eq "shift"} {
    # As in the flow's repair, the scan enable stays free so that gated
    # registers keep their clock.
    read_sdc $::env(SHIFT_SDC)
    unset_case_analysis [get_ports scan_en]
  }
  set path [lindex [find_timing_paths -path_delay min -group_path_count 1] 0]
  dict set worst $mode [expr {$path eq "" ? "none" : [get_property $path slack]}]
  foreach cause {cross_tree macro_pin same_domain} {
    dict set rows $mode $cause [list 0 0.0 0]
  }
  foreach entry $buffers {
    lassign $entry inst cause buffer_mode
    if {$buffer_mode ne $mode} continue
    lassign [dict get $rows $mode $cause] count area binding
    dict set rows $mode $cause [list [incr count] [expr {$area + [area_of [$inst getMaster]]}] \
      [expr {$binding + [needed $inst]}]]
  }
}

set total 0.0
set report [open $::env(REPORTS_DIR)/7_hold_$corner.rpt w]
puts $report "Hold buffers at the $corner corner, extracted parasitics"
set header [format "%-6s %-12s %8s %10s %7s %14s" mode cause buffers area_um2 share needed_here]
puts $header
puts $report $header
foreach mode {func shift} {
  foreach cause {cross_tree macro_pin same_domain} {
    lassign [dict get $rows $mode $cause] count area binding
    set total [expr {$total + $area}]
    set line [format "%-6s %-12s %8d %10.2f %6.2f%% %14d" $mode $cause $count $area \
      [expr {100.0 * $area / $cell_area}] $binding]
    puts $line
    puts $report $line
  }
}
set share [expr {100.0 * $total / $cell_area}]
set line [format "total %.2f um2 of %.1f um2 of standard cells, %.2f%% against %.1f%%" \
  $total $cell_area $share $budget_pct]
puts $line
puts $report $line
foreach mode {func shift} {
  set slack [dict get $worst $mode]
  set line "worst hold slack, $mode mode: [expr {[string is double -strict $slack] ? [format %.1f $slack] : $slack}] ps"
  puts $line
  puts $report $line
}
close $report

set failures {}
if {$share > $budget_pct} {
  lappend failures [format "hold buffers take %.2f%% of standard-cell area, over %.1f%%" $share $budget_pct]
}
if {[llength $buffers] == 0} {
  lappend failures "no tagged hold buffer found"
}
verdict "Hold account ($corner)" $failures
