# CLEAR PATHS
# The worst setup and hold path through the nets that the counter-clear ECO
# made, at one corner and in one mode, on sign-off's parasitics.
source [file join [file dirname [info script]] measure_views.tcl]

set nets [get_nets eco_*]
if {[llength $nets] == 0} { error "Clear paths: FAIL no ECO nets in the design" }
set report [open [report_file 7_clear_paths_${mode}_$corner] w]
foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -through $nets -path_delay $delay -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "Clear paths: $mode $corner $check no timed path"
    puts $report "$check: no timed path"
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts [format "Clear paths: %s %s %s %.1f ps, %s to %s" $mode $corner $check $slack $start $end]
  puts $report [format "%s: %.1f ps, %s to %s" $check $slack $start $end]
  report_checks -through $nets -path_delay $delay -format full_clock_expanded -digits 4 >> [report_file 7_clear_paths_${mode}_${corner}_$check]
}
close $report
