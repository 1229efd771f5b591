# FLAT BLOCK, ONE MODE AND CORNER
# The routed block is timed as sign-off times it, with the mode's own constraints,
# driving cells included, on sign-off's parasitics.
set mode $::env(MODEL_MODE)
set corner $::env(MODEL_CORNER)
switch $corner {
  ss      { set libraries [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
  tt      { set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
  ff      { set libraries [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
  default { error "unknown corner $corner" }
}
foreach library $libraries {
  read_liberty $library
}
read_db $::env(MODEL_DB)
read_spef $::env(MODEL_SPEF)
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)

set figures [open $::env(MODEL_FIGURES) w]
puts $figures [list mode $mode $corner]

# BUDGET REFERENCES
# The mean-arrival budgets count from a reference pin inside the block. Its late
# and early arrivals are what the model check must add to the budgets.
set clock_ports {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach port [get_property $clock sources] {
    lappend clock_ports [get_full_name $port]
  }
  set reference [at_mean_arrival $name]
  set at [lsearch -exact $reference -reference_pin]
  if {$at < 0} {
    error "no reference pin for $name: $reference"
  }
  set pin [get_pins [lindex $reference [expr {$at + 1}]]]
  puts $figures [list reference $name [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

# PORT SLACK
# A port is an estimate where its paths reach a macro, whose only view is typical.
# The model cannot carry the reconvergence credit between the reference pin and a
# port's register, so the slack is also taken with that credit off.
proc touches_macro {pins} {
  foreach cell [get_cells -quiet -of_objects $pins] {
    if {[string match fake* [get_property $cell ref_name]]} {
      return 1
    }
  }
  return 0
}

set ports {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  set direction [get_property $port direction]
  if {$direction eq "input"} {
    set estimate [touches_macro [get_fanout -from $port -flat -endpoints_only]]
  } else {
    set estimate [touches_macro [get_fanin -to $port -flat -startpoints_only]]
  }
  dict set ports $name [list $direction $estimate [get_property $port slack_max] [get_property $port slack_min]]
}
sta::set_crpr_enabled 0
dict for {name row} $ports {
  set port [get_ports $name]
  puts $figures [list port $name {*}$row [get_property $port slack_max] [get_property $port slack_min]]
}
sta::set_crpr_enabled 1

# INSERTION
# Liberty gives the clock tree delay inside the block without derates, so the
# flat tree is measured without them too, one clock a pin.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
foreach macro [list fakeregfile_128x64 $::env(LAYOUT_REPLAY_MACRO)] {
  set_timing_derate -cell_delay -early 1.0 [get_lib_cells */$macro]
  set_timing_derate -cell_delay -late 1.0 [get_lib_cells */$macro]
}
source [file join [file dirname [file normalize [info script]]] model_clock_pins.tcl]
source [file join [file dirname [file normalize [info script]]] model_insertion.tcl]
dict for {pin latency} [clock_pin_insertion {}] {
  puts $figures [list insertion $pin {*}$latency]
}
close $figures
puts "Flat figures ($mode $corner): [dict size $ports] ports, [llength $clock_ports] clock pins"
