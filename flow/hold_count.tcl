# HOLD SLACK BEFORE REPAIR
# The routed database with its inserted hold buffers taken out again, in a
# session that writes nothing back, timed as the clock-tree stage timed its
# repair: at the fast corner on placement parasitics, with the functional
# constraints or with the shift ones and scan_en free (HOLD_COUNT_MODE func or
# shift_free). Port buffers that hold repair sized up stay as they are, since
# their first size is not recorded.
set ::env(MEASURE_CORNER) fast
set ::env(MEASURE_MODE) [expr {[info exists ::env(HOLD_COUNT_MODE)] ? $::env(HOLD_COUNT_MODE) : "func"}]
source [file join [file dirname [info script]] measure_views.tcl]
source [file join [file dirname [info script]] hold_buffers.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Early arrival at the launching clock pin and late arrival at the capturing
# one, in ps, with the design's derates and no common-path credit.
proc clock_pin_of {inst} {
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL"} { return $clock }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [macro_clock_pin $iterm]} { return $iterm }
  }
  return NULL
}

proc clock_arrival {inst edge} {
  set clock [clock_pin_of $inst]
  if {$clock eq "NULL"} { return "" }
  set name "[$inst getName]/[[$clock getMTerm] getName]"
  return [get_property [get_pins $name] [expr {$edge eq "early" ? "arrival_min_rise" : "arrival_max_rise"}]]
}

# Through a pin that ends no path, such as a gate input behind a port buffer.
proc worst_hold {pin} {
  set object [pin_object $pin]
  set paths [find_timing_paths -path_delay min -to $object -group_path_count 1]
  if {[llength $paths] == 0} {
    set paths [find_timing_paths -path_delay min -through $object -group_path_count 1]
  }
  if {[llength $paths] == 0} { return {} }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path startpoint]]]
}

proc pin_object {name} {
  return [expr {[string first / $name] < 0 ? [get_ports $name] : [get_pins $name]}]
}

# CELLS AND THEIR ENDPOINTS
# The record splits the functional class into D pins and other pins.
set endpoints [dict create]
set cells [dict create]
set cell_kind [dict create]
set kind_area [dict create]
set removable {}
foreach entry [hold_cells] {
  lassign $entry inst pass
  set groups [hold_load_classes $inst]
  if {[dict size $groups] != 1} {
    error "[$inst getName] protects pins of [dict size $groups] classes"
  }
  set class [lindex [dict keys $groups] 0]
  foreach pin [dict get $groups $class] {
    if {$class in {functional functional_cross_tree}} {
      set kind [expr {[string match */D $pin] ? "${class}_d" : "other"}]
    } else {
      set kind $class
    }
    dict set endpoints $pin kind $kind
    dict lappend endpoints $pin cells [$inst getName]
  }
  dict incr cells $kind
  dict set cell_kind [$inst getName] $kind
  dict set kind_area $kind [expr {([dict exists $kind_area $kind] ? [dict get $kind_area $kind] : 0.0) + [hold_area $inst]}]
  if {![regexp {^(input|output)[0-9]+$} [$inst getName]]} {
    lappend removable $inst
  }
}

# SCAN LINKS AND LEAVES
# Every link from a register to the next scan flop's SI, through buffers and
# inverters, and whether both ends hang on the same leaf net of the tree.
set links 0
set across 0
set buffered_across 0
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  dict set leaves [[[$inst findITerm CLK] getNet] getName] 1
  set net [[$inst findITerm SI] getNet]
  set buffered 0
  set source NULL
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set source [$driver getInst]
    if {![hold_is_buffer $source]} break
    set buffered 1
    set net [[$source findITerm A] getNet]
    set source NULL
  }
  if {$source eq "NULL" || [clock_pin_of $source] eq "NULL"} continue
  incr links
  if {[[[clock_pin_of $source] getNet] getName] ne [[[$inst findITerm CLK] getNet] getName]} {
    incr across
    incr buffered_across $buffered
  }
}

# Slack with the buffers, on extraction and on the estimate.
dict for {pin entry} $endpoints {
  dict set endpoints $pin extracted [lindex [worst_hold $pin] 0]
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
dict for {pin entry} $endpoints {
  dict set endpoints $pin estimated [lindex [worst_hold $pin] 0]
}

# REMOVAL
# Each buffer's loads go back to the net that feeds it. The shift pass's
# buffers are marked dont_touch, which this session lifts.
foreach inst $removable {
  $inst setDoNotTouch 0
}
foreach inst $removable {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  if {[llength [$output getBTerms]] > 0} {
    error "[$inst getName] drives a port"
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
estimate_parasitics -placement

# ENDPOINTS BEFORE REPAIR
# An endpoint that this mode does not time is counted apart.
set rows [dict create]
set untimed [dict create]
dict for {pin entry} $endpoints {
  set kind [dict get $entry kind]
  lassign [worst_hold $pin] slack start
  if {$slack eq "" || ![string is double -strict $slack]} {
    dict lappend untimed $kind $pin
    continue
  }
  set load [$block findInst [file dirname $pin]]
  if {[string first / $start] < 0} {
    set launch port
    set length ""
    set skew ""
    set same_leaf 0
  } else {
    set source [$block findInst [file dirname $start]]
    set launch [clock_arrival $source early]
    set skew [expr {[clock_arrival $load late] - [clock_arrival $source late]}]
    set same_leaf [expr {[[clock_pin_of $source] getNet] eq [[clock_pin_of $load] getNet]}]
    set length [expr {(abs([[$source getBBox] xCenter] - [[$load getBBox] xCenter]) +
      abs([[$source getBBox] yCenter] - [[$load getBBox] yCenter])) / double($dbu)}]
  }
  set capture [clock_arrival $load late]
  dict lappend rows $kind [list $pin $start $slack $launch $capture $length \
    [llength [dict get $entry cells]] [dict get $entry estimated] [dict get $entry extracted] $skew $same_leaf]
}

proc median {values} {
  set values [lsort -real $values]
  if {[llength $values] == 0} { return "" }
  return [lindex $values [expr {[llength $values] / 2}]]
}

set report [open $::env(REPORTS_DIR)/8_hold_count_$mode.rpt w]
puts $report "Hold endpoints before repair: $mode constraints, fast corner, placement parasitics"
puts $report "([llength $removable] inserted buffers taken out of [file tail $::env(RESULTS_DIR)]/$stage)\n"
puts $report "Scan links from a register to a scan flop: $links, of them $across between two leaf nets"
puts $report "($buffered_across of those with a buffer in the link); scan flops hang on [dict size $leaves] leaf nets\n"
puts $report "Slack bands count endpoints. Skew is the capture clock's late arrival less the launch"
puts $report "clock's, both without derates, and length is the distance from launch to capture.\n"
puts $report "Apart is the capture clock's late arrival less the launch clock's early one, with derates.\n"
puts $report [format "%-24s %6s %8s %9s %7s %7s %7s %7s %9s %9s %9s %9s %9s %9s" class cells area_um2 endpoints \
  untimed "< 0 ps" "0-8 ps" "> 8 ps" median_ps same_leaf skew_ps "skew > 10" apart_ps length_um]
foreach kind {scan_same_tree scan_cross_tree macro_pin functional_d functional_cross_tree_d other} {
  set apart [expr {[dict exists $untimed $kind] ? [llength [dict get $untimed $kind]] : 0}]
  if {![dict exists $rows $kind]} {
    puts $report [format "%-24s %6d %8.2f %9d %7d" $kind [expr {[dict exists $cells $kind] ? [dict get $cells $kind] : 0}] \
      [expr {[dict exists $kind_area $kind] ? [dict get $kind_area $kind] : 0.0}] $apart $apart]
    continue
  }
  set slacks {}
  set skews {}
  set lengths {}
  set failing 0
  set margin 0
  set clear 0
  set shared 0
  set wide 0
  set aparts {}
  foreach row [dict get $rows $kind] {
    lassign $row pin start slack launch capture length count estimated extracted skew same_leaf
    lappend slacks $slack
    if {$slack < 0} { incr failing } elseif {$slack < 8} { incr margin } else { incr clear }
    if {$skew ne ""} {
      lappend skews $skew
      if {$skew > 10} { incr wide }
    }
    incr shared $same_leaf
    if {[string is double -strict $launch] && [string is double -strict $capture]} {
      lappend aparts [expr {$capture - $launch}]
    }
    if {$length ne ""} { lappend lengths $length }
  }
  puts $report [format "%-24s %6d %8.2f %9d %7d %7d %7d %7d %9.1f %9d %9s %9d %9s %9s" $kind [dict get $cells $kind] \
    [dict get $kind_area $kind] [expr {[llength $slacks] + $apart}] $apart $failing $margin $clear \
    [median $slacks] $shared [expr {[llength $skews] ? [format %.1f [median $skews]] : "-"}] $wide \
    [expr {[llength $aparts] ? [format %.1f [median $aparts]] : "-"}] \
    [expr {[llength $lengths] ? [format %.1f [median $lengths]] : "-"}]]
}

# A SAMPLE OF EACH CLASS
# Every n-th endpoint in name order, so that the sample spreads over the units.
puts $report "\nSample: endpoint, launching pin, slack before repair, launch clock (early) and capture"
puts $report "clock (late) with derates (ps), skew (ps), length (um), buffers in front, slack now on the"
puts $report "estimate and on extraction"
foreach kind [dict keys $rows] {
  set sorted [lsort -index 0 [dict get $rows $kind]]
  set step [expr {max(1, [llength $sorted] / 4)}]
  puts $report "\n$kind"
  for {set index 0} {$index < [llength $sorted] && $index < 4 * $step} {incr index $step} {
    lassign [lindex $sorted $index] pin start slack launch capture length count estimated extracted skew
    puts $report [format "  %s <- %s  %.1f  %s  %s  %s  %s  %d  %s  %s" $pin $start $slack \
      [expr {[string is double -strict $launch] ? [format %.1f $launch] : $launch}] \
      [expr {[string is double -strict $capture] ? [format %.1f $capture] : "-"}] \
      [expr {$skew eq "" ? "-" : [format %.1f $skew]}] [expr {$length eq "" ? "-" : [format %.1f $length]}] $count \
      [format %.1f $estimated] [format %.1f $extracted]]
  }
}

# One scan link of the sample, in full, as the repair saw it.
if {[dict exists $rows scan_same_tree]} {
  set pin [lindex [lsort -index 0 [dict get $rows scan_same_tree]] 0 0]
  report_checks -path_delay min -to [pin_object $pin] -format full_clock_expanded \
    > $::env(REPORTS_DIR)/8_hold_count_${mode}_path.rpt
}

# NEEDED IN ANY READING
# From the account's cell lists of every mode and corner.
set needed_any [dict create]
set account_class [dict create]
set account_master [dict create]
set readings 0
foreach path [lsort [glob -nocomplain $::env(REPORTS_DIR)/7_hold_*_*.cells]] {
  incr readings
  set channel [open $path]
  foreach line [split [read $channel] \n] {
    if {[llength $line] < 5} continue
    lassign $line name master class pass needed
    dict set account_class $name $class
    dict set account_master $name $master
    if {$needed} { dict set needed_any $name 1 }
  }
  close $channel
}
puts $report "\nCells needed in at least one of $readings readings of the account"
set database [ord::get_db]
set spare_area 0.0
foreach class $hold_classes {
  set total 0
  set needed 0
  dict for {name cell_class} $account_class {
    if {$cell_class ne $class} continue
    incr total
    if {[dict exists $needed_any $name]} {
      incr needed
      continue
    }
    set master [$database findMaster [dict get $account_master $name]]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  puts $report [format "  %-22s %6d of %6d" $class $needed $total]
}
puts $report [format "  area of the cells needed in no reading: %.2f um2" $spare_area]
puts $report "By the classes above"
foreach kind {scan_same_tree scan_cross_tree macro_pin functional_d functional_cross_tree_d other} {
  set total 0
  set needed 0
  dict for {name cell_class} $cell_kind {
    if {$cell_class ne $kind} continue
    incr total
    if {[dict exists $needed_any $name]} { incr needed }
  }
  puts $report [format "  %-24s %6d of %6d" $kind $needed $total]
}
close $report
puts "Hold count: [llength $removable] buffers out, [dict size $endpoints] endpoints, $readings account readings"
