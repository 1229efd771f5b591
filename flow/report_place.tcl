source [file join [file dirname [info script]] read_views.tcl]
read_sdc $::env(RESULTS_DIR)/3_place.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# The unit is the first level of a flattened instance name, or the port.
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} { return "port $name" }
  return [lindex [split $name ./] 0]
}

set report [open $::env(REPORTS_DIR)/3_place_timing.rpt w]
puts $report "Setup at the slow corner after placement, ideal clocks\n"
puts $report [format "%-10s %10s %10s %10s %8s" clock period_ps wns_ps tns_ps failing]

set clocks {}
foreach clock_object [all_clocks] {
  lappend clocks [get_name $clock_object]
}
foreach clock [lsort $clocks] {
  set period [get_property [get_clocks $clock] period]
  set worst [find_timing_paths -path_group $clock -group_path_count 1 -corner slow]
  if {[llength $worst] == 0} {
    puts $report [format "%-10s %10.1f %10s" $clock $period "no path"]
    continue
  }
  set failing [find_timing_paths -path_group $clock -corner slow -slack_max 0 \
    -group_path_count 1000000 -endpoint_path_count 1]
  set tns 0.0
  foreach path $failing {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  puts $report [format "%-10s %10.1f %10.1f %10.1f %8d" $clock $period \
    [get_property $worst slack] $tns [llength $failing]]
  set units($clock) {}
  foreach path $failing {
    set key "[unit_of [get_property $path startpoint]] -> [unit_of [get_property $path endpoint]]"
    dict incr units($clock) $key
  }
}

# FAILING PATHS BY UNIT
foreach clock [lsort [array names units]] {
  if {[dict size $units($clock)] == 0} continue
  puts $report "\n$clock: failing endpoints by start and end unit"
  foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $units($clock)] {
    puts $report [format "  %6d  %s" $count $key]
  }
}
close $report

file delete $::env(REPORTS_DIR)/3_place_paths.rpt
foreach clock [lsort [array names units]] {
  report_checks -path_group $clock -corner slow -group_path_count 20 -endpoint_path_count 1 \
    -format end >> $::env(REPORTS_DIR)/3_place_timing.rpt
  report_checks -path_group $clock -corner slow -fields {capacitance slew fanout} \
    >> $::env(REPORTS_DIR)/3_place_paths.rpt
}

# PLACED DEF AND NETLIST
write_def $::env(RESULTS_DIR)/3_place.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $::env(RESULTS_DIR)/3_place.v
