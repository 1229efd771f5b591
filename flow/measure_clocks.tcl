# The specification's limits at every corner. Insertion counts from the clock
# pin, and skew is the spread of arrival over all register and macro clock pins
# of one clock. shift_clk drives all three trees.
set insertion_limit [dict create core_clk 350.0 tx_clk 350.0]
set skew_limit 80.0
source [file join [file dirname [info script]] measure_views.tcl]
source [file join [file dirname [info script]] clock_sinks.tcl]

set sinks [clock_sink_pins]
set arrivals [clock_sink_arrivals $sinks unclocked]
set failures {}
foreach name $unclocked {
  lappend failures "$name has no clock arrival"
}
foreach sink $sinks {
  lassign $sink name tree
  if {$tree ni {core_clk tx_clk pclk} && $name ni $unclocked} {
    lappend failures "$name is clocked from no clock port"
  }
}
set report [open [report_file 7_clocks_$corner] w]
set header [format "%-10s %6s %10s %10s %10s %8s" clock sinks earliest mean insertion skew]
puts $header
puts $report "Clock arrival at the $corner corner, late edge with derates, extracted parasitics (ps)"
puts $report $header
foreach tree {core_clk tx_clk pclk shift_clk} {
  set figures [clock_tree_figures $arrivals $tree]
  if {[dict size $figures] == 0} {
    lappend failures "$tree reaches no sink"
    continue
  }
  set line [format "%-10s %6d %10.1f %10.1f %10.1f %8.1f" $tree [dict get $figures sinks] \
    [dict get $figures earliest] [dict get $figures mean] [dict get $figures insertion] \
    [dict get $figures skew]]
  puts $line
  puts $report $line
  if {[dict exists $insertion_limit $tree] && [dict get $figures insertion] > [dict get $insertion_limit $tree]} {
    lappend failures [format "%s insertion %.1f ps is over %.1f ps" $tree \
      [dict get $figures insertion] [dict get $insertion_limit $tree]]
  }
  if {[dict get $figures skew] > $skew_limit} {
    lappend failures [format "%s skew %.1f ps is over %.1f ps" $tree [dict get $figures skew] $skew_limit]
  }
}
close $report
verdict "Clock check ($corner)" $failures
