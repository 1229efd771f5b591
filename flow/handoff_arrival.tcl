# ONE CORNER
set corner $::env(HANDOFF_CORNER)
switch $corner {
  ss      { set libraries [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
  tt      { set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
  ff      { set libraries [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
  default { error "unknown corner $corner" }
}
foreach library $libraries {
  read_liberty $library
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# PROJECT CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_PROJECT_SDC)

set channel [open $::env(HANDOFF_PROJECT_SDC)]
set clocks [lsort -unique [lmap {match clock} [regexp -all -inline {\[at_mean_arrival\s+(\S+)\]} [read $channel]] {set clock}]]
close $channel
if {[llength $clocks] == 0} {
  error "$::env(HANDOFF_PROJECT_SDC) has no budget that counts from a mean arrival"
}

# REGISTER CLOCK PINS
# Each corner records the mean and the arrival at every register clock pin, so
# that one pin can be chosen that is near the mean at all three corners. The
# slow corner also keeps the pin that the helper chose there, and the
# constraints as the timer holds them.
set record [open $::env(HANDOFF_RECORD).tmp w]
foreach clock $clocks {
  set mean [mean_clock_arrival $clock]
  puts $record [list mean $clock $corner [format %.3f $mean]]
  set pins [all_registers -clock $clock -edge_triggered -clock_pins]
  if {[llength $pins] == 0} {
    error "$clock clocks no register"
  }
  foreach pin $pins {
    puts $record [list pin $clock [get_full_name $pin] \
      [format %.3f [get_property $pin arrival_max_rise]] [format %.3f [get_property $pin arrival_min_rise]]]
  }
  if {$corner eq "ss"} {
    set reference [at_mean_arrival $clock]
    set index [lsearch -exact $reference -reference_pin]
    if {$index < 0} {
      error "at_mean_arrival $clock gives no reference pin: $reference"
    }
    puts $record [list helper $clock [get_full_name [lindex $reference [expr {$index + 1}]]]]
  }
  puts [format "Mean arrival of %s (%s): %.2f ps over %d register clock pins" $clock $corner $mean [llength $pins]]
}
close $record
if {$corner eq "ss"} {
  write_sdc -digits 4 $::env(HANDOFF_WRITTEN)
}
file rename -force $::env(HANDOFF_RECORD).tmp $::env(HANDOFF_RECORD)
