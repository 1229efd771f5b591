source [file join [file dirname [info script]] hold_buffers.tcl]

# ONE CORNER, ONE VIEW, ONE MODE
set corner $::env(MARGIN_CORNER)
set view $::env(MARGIN_VIEW)
set mode $::env(MARGIN_MODE)
set check "Hold margin ($view $corner $mode)"

proc give_up {reason} {
  puts "$::check: FAIL $reason"
  error "$::check: FAIL $reason"
}

switch $corner {
  fast    { set libraries $::env(FAST_LIB_FILES) }
  typical { set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
  default { give_up "no corner $corner" }
}
if {$view ni {placement extraction signoff}} { give_up "no view $view" }
if {$mode ni {func shift}} { give_up "no mode $mode" }

foreach library $libraries {
  read_liberty $library
}
set database [expr {[info exists ::env(MARGIN_ODB)] ? $::env(MARGIN_ODB) : "$::env(RESULTS_DIR)/6_final.odb"}]
if {![file exists $database]} { give_up "$database is missing" }
read_db $database
set block [ord::get_db_block]

# PARASITICS
# Each view as its repair or sign-off saw it. The repair after the tree had the
# platform's wire RC with clock wires priced at M5, and the ECO extracted the
# routed wires itself.
switch $view {
  placement {
    source $::env(SET_RC_TCL)
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "placement estimate"
  }
  extraction {
    source [file join [file dirname [info script]] layer_rc.tcl]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set parasitics $::env(MARGIN_TABLE).spef
    write_spef $parasitics
    read_spef $parasitics
  }
  signoff {
    set parasitics $::env(MARGIN_SPEF)
    if {![file exists $parasitics]} { give_up "$parasitics is missing" }
    read_spef $parasitics
  }
}

# A driver without parasitics is allowed only where its net has no load, or
# where it is a tie cell, whose constant no path times. The placement estimate
# leaves out the tie nets to the macros' unused inputs.
set listing $::env(MARGIN_TABLE).unannotated
report_parasitic_annotation -report_unannotated > $listing
set channel [open $listing]
set lines [split [read $channel] \n]
close $channel
set listed {}
set partial {}
set announced ""
set section ""
foreach line $lines {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set announced $count
    set section listed
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    if {$count > 0} { give_up "$count drivers are annotated in part only" }
    set section partial
  } elseif {[regexp {^\s+(\S+)$} $line -> name] && $section ne ""} {
    lappend $section $name
  } elseif {[string trim $line] ne ""} {
    give_up "unparsed line in the annotation report: $line"
  }
}
if {$announced eq "" || $announced != [llength $listed] || [llength $partial] > 0} {
  give_up "the annotation report names [llength $listed] drivers against a count of '$announced'"
}
set loaded {}
set ties 0
foreach name $listed {
  if {[string first / $name] < 0} {
    set net [[$block findBTerm $name] getNet]
  } else {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    set net [$iterm getNet]
    if {[regexp {^TIE(HI|LO)} [[[$iterm getInst] getMaster] getName]]} {
      incr ties
      continue
    }
  }
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend loaded $name
  }
}
if {[llength $loaded] > 0} {
  give_up "[file tail $parasitics] leaves [llength $loaded] loaded nets without parasitics ([lrange $loaded 0 4])"
}
puts "$check: parasitics $parasitics, [llength $listed] drivers without them, $ties of them tie cells"

# CONSTRAINTS
# Read only now, so that the port budgets count from the mean clock arrival on
# this view's wires. Shift is read as the hold repairs read it, on top of the
# functional constraints, with scan_en free and the port bounds taken out.
set ::clock_tree_built 1
source $::env(FUNC_SDC)
if {$mode eq "shift"} {
  source $::env(SHIFT_SDC)
  unset_case_analysis [get_ports scan_en]
  unset_path_exceptions -from [all_inputs]
  unset_path_exceptions -to [all_outputs]
}

# ENDPOINTS
# One path each, the worst. Its start point gives the launching tree, and so
# the class of the endpoint as the hold account counts it.
set most_paths 1000000
set paths [find_timing_paths -path_delay min -group_path_count $most_paths -endpoint_path_count 1]
if {[llength $paths] >= $most_paths} { give_up "$most_paths paths or more, some endpoints may be cut off" }

proc launch_tree {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} { return port }
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set key [$inst getName]
  if {![info exists ::launch_cache($key)]} {
    set ::launch_cache($key) [hold_register_tree $inst]
  }
  return $::launch_cache($key)
}

set rows {}
set seen [dict create]
set counts [dict create]
set infinite 0
foreach path $paths {
  set end [get_property $path endpoint]
  set end_name [get_full_name $end]
  set start [get_property $path startpoint]
  set slack [string tolower [get_property $path slack]]
  if {$slack in {inf +inf -inf}} {
    incr infinite
    continue
  }
  if {![string is double -strict $slack] || $slack in {nan -nan}} {
    give_up "slack '$slack' at $end_name is no number"
  }
  if {abs($slack) >= 1e29} {
    incr infinite
    continue
  }
  if {[dict exists $seen $end_name]} { give_up "$end_name has more than one path" }
  dict set seen $end_name 1

  if {[string first / $end_name] < 0} {
    set class [hold_load_class port $end_name {}]
  } else {
    set iterm [sta::sta_to_db_pin $end]
    set class [hold_load_class [$iterm getInst] [[$iterm getMTerm] getName] [list [launch_tree $start]]]
  }
  dict incr counts $class
  lappend rows [format "%s %s %.3f %s" $end_name $class $slack [get_full_name $start]]
}

# Every family of the account must be present, the cross-tree classes only
# where the mode checks hold across trees.
foreach members {{scan_same_tree scan_cross_tree} macro_pin {functional functional_cross_tree}} {
  set found 0
  foreach class $members {
    if {[dict exists $counts $class]} { incr found [dict get $counts $class] }
  }
  if {$found == 0} { give_up "no hold-checked endpoint of class [join $members " or "]" }
}

# TABLE
set part $::env(MARGIN_TABLE).part
set channel [open $part w]
puts $channel "#corner $corner"
puts $channel "#view $view"
puts $channel "#mode $mode"
puts $channel "#database $database"
puts $channel "#parasitics $parasitics"
puts $channel "#endpoints [llength $rows]"
puts $channel [join $rows \n]
close $channel
file rename -force $part $::env(MARGIN_TABLE)

set summary {}
foreach class $hold_classes {
  lappend summary "$class [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}]"
}
puts "$check: [llength $rows] endpoints ([join $summary ", "]), $infinite without a finite slack"
puts "$check: PASS"
