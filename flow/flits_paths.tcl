# NEW PATHS OF THE ECO
# The worst setup and hold path of each new class, from the stamp stage's
# FIFO write to the counters, through the increment and saturation, and from
# the counters to the bank's read data,
# at one corner and in one mode, on sign-off's parasitics at 1 GHz.
source [file join [file dirname [info script]] measure_views.tcl]

set classes [dict create \
  event [list [get_cells {u_stamp.fifo_wr_valid* u_stamp.fifo_wr_sublink*}] [get_cells u_apb_regs.sublink_flits*]] \
  count [list [get_cells u_apb_regs.sublink_flits*] [get_cells u_apb_regs.sublink_flits*]] \
  read  [list [get_cells u_apb_regs.sublink_flits*] [get_cells u_apb_regs.core_rdata*]]]
set report [open [report_file 7_flits_paths_${mode}_$corner] w]
set failures {}
dict for {class ends} $classes {
  lassign $ends from to
  if {[llength $from] == 0 || [llength $to] == 0} { lappend failures "$class has no start or end registers" }
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -from $from -to $to -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
      lappend failures "$class $check has no timed path"
      continue
    }
    set path [lindex $paths 0]
    set line [format "%s %s %s %s %.1f ps, %s to %s" $mode $corner $class $check [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    puts "Flits paths: $line"
    puts $report $line
  }
}
close $report
if {[llength $failures] > 0} {
  puts "Flits paths: FAIL [join $failures {; }]"
  exit 1
}
puts "Flits paths: PASS"
