# ROUTED DESIGN, ONE CORNER
# Each session reads the views of one corner only, as sign-off does, so that no
# figure mixes the clock of one corner with the data of another.
set corner [expr {[info exists ::env(MEASURE_CORNER)] ? $::env(MEASURE_CORNER) : "slow"}]
switch $corner {
  slow    { set libraries $::env(SLOW_LIB_FILES) }
  typical { set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
  fast    { set libraries $::env(FAST_LIB_FILES) }
  default { error "unknown corner $corner" }
}
foreach library $libraries {
  read_liberty $library
}
set stage [expr {[info exists ::env(STAGE_DB)] ? $::env(STAGE_DB) : "6_final.odb"}]
read_db $::env(RESULTS_DIR)/$stage

# PARASITICS
# Candidates in order of preference (MEASURE_SPEF, a list, or the router's
# final SPEF). A file is taken only if it exists and annotates every driver
# that has a load, and each one passed over is noted with the reason.
proc unannotated_loaded_drivers {} {
  set listing $::env(REPORTS_DIR)/7_unannotated_[pid].txt
  report_parasitic_annotation -report_unannotated > $listing
  set channel [open $listing]
  set text [read $channel]
  close $channel
  file delete $listing
  set block [ord::get_db_block]
  set loaded {}
  foreach line [split $text \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    if {[string first / $name] < 0} {
      set net [[$block findBTerm $name] getNet]
    } else {
      set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
    }
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend loaded $name
    }
  }
  return $loaded
}

set spef_candidates [expr {[info exists ::env(MEASURE_SPEF)] ? $::env(MEASURE_SPEF) : "$::env(RESULTS_DIR)/6_final.spef"}]
set parasitics ""
set parasitics_notes {}
foreach candidate $spef_candidates {
  if {![file exists $candidate]} {
    lappend parasitics_notes "$candidate is missing"
    continue
  }
  read_spef $candidate
  set loaded [unannotated_loaded_drivers]
  if {[llength $loaded] == 0} {
    set parasitics $candidate
    break
  }
  lappend parasitics_notes "$candidate leaves [llength $loaded] loaded nets without parasitics ([lrange $loaded 0 4])"
}
foreach note $parasitics_notes {
  puts "Parasitics: $note"
}
if {$parasitics eq ""} {
  error "no parasitics that annotate every loaded net among $spef_candidates"
}
puts "Parasitics: $parasitics"

# One mode a session as well. The shift constraints are read as sign-off reads
# them, with scan_en held at 1, and shift_free leaves scan_en free as the
# flow's hold repair did. They are read after the parasitics, because the
# port budgets count from the mean clock arrival on extracted wires.
set mode [expr {[info exists ::env(MEASURE_MODE)] ? $::env(MEASURE_MODE) : "func"}]
set ::clock_tree_built 1
switch $mode {
  func       { read_sdc $::env(FUNC_SDC) }
  shift      { read_sdc $::env(SHIFT_SDC) }
  shift_free {
    read_sdc $::env(SHIFT_SDC)
    unset_case_analysis [get_ports scan_en]
  }
  default    { error "unknown mode $mode" }
}

# Reports go under the name given in MEASURE_REPORT, or under the bad case's
# own, so that neither overwrites the figures of the own checks.
proc report_file {name} {
  if {[info exists ::env(MEASURE_REPORT)]} {
    set name $::env(MEASURE_REPORT)
  } elseif {[info exists ::env(MEASURE_CASE)]} {
    set name 7_9_[file rootname [file tail $::env(MEASURE_CASE)]]
  }
  return $::env(REPORTS_DIR)/$name.rpt
}

proc verdict {check failures} {
  foreach failure $failures {
    puts "$check: FAIL $failure"
  }
  if {[llength $failures] > 0} {
    error "$check: FAIL ([llength $failures])"
  }
  puts "$check: PASS"
}

# A bad case for the checks that judge these figures sets tighter limits or
# breaks the loaded design here.
if {[info exists ::env(MEASURE_CASE)]} {
  source $::env(MEASURE_CASE)
}
