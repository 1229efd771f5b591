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

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
read_spef [expr {[info exists ::env(MEASURE_SPEF)] ? $::env(MEASURE_SPEF) : "$::env(RESULTS_DIR)/6_final.spef"}]

# A bad case for the checks that judge these figures sets tighter limits here.
if {[info exists ::env(MEASURE_CASE)]} {
  source $::env(MEASURE_CASE)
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
