source [file join [file dirname [info script]] hold_tag.tcl]
source [file join [file dirname [info script]] route_clean.tcl]

# ONE CORNER
# A session holds the views of one corner only, as sign-off does, because the
# port budgets count from a reference register that is chosen at each corner.
set corner $::env(ECO_CORNER)
switch $corner {
  fast    { set libraries $::env(FAST_LIB_FILES) }
  typical { set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
  slow    { set libraries $::env(SLOW_LIB_FILES) }
  default { error "no hold ECO at corner $corner" }
}
set round $::env(ECO_ROUND)
foreach library $libraries {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
set block [ord::get_db_block]

# PARASITICS
# Sign-off's own extraction of the layout that this round started from. Nets
# that an earlier session of the round added have none, and the next round,
# extracted again, judges them.
read_spef $::env(ECO_SPEF)

# The SDCs are read only now, so that the port budgets count from the mean
# clock arrival on extracted wires.
set ::clock_tree_built 1
# In ps, from the flow's settings (route_config.mk).
set margin $::env(ECO_HOLD_MARGIN)
set hold_cell HB1xp67_ASAP7_75t_R
set most_ends 200

proc hold_ends {margin} {
  return [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1]
}

# One hold cell goes in front of each endpoint that misses the margin. The
# repair command, given the same misses, added hundreds of buffers elsewhere.
proc repair_mode {mode margin corner} {
  set ends [hold_ends $margin]
  set worst [expr {[llength $ends] ? [format %.2f [get_property [lindex $ends 0] slack]] : "none"}]
  puts "Hold ECO: round $::round, $mode at $corner, [llength $ends] endpoints under $margin ps, worst $worst"
  if {[llength $ends] > $::most_ends} {
    error "hold ECO: [llength $ends] endpoints in $mode at $corner, more than an ECO should mend"
  }
  # The names get a running number appended.
  hold_tag_mark
  foreach path $ends {
    set pin [get_property $path endpoint]
    puts [format "Hold ECO:   %6.2f ps  %s -> %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name $pin]]
    insert_buffer -buffer_cell $::hold_cell -load_pins $pin \
      -buffer_name eco${::round}_${mode}_${corner}_ -net_name eco${::round}_${mode}_${corner}_
  }
  set added [hold_tag_new]
  hold_tag_record $added $::env(REPORTS_DIR)/6_hold_${::round}_${mode}_$corner.rpt
  foreach inst $added {
    odb::dbStringProperty_create $inst hold_mode $mode
    odb::dbStringProperty_create $inst hold_stage eco
  }
  set ends [hold_ends 0]
  puts "Hold ECO: round $::round, $mode at $corner, [llength $added] buffers, [llength $ends] endpoints under 0 ps left"
  return $added
}

# The router follows the changes from here on, with the flow's layer settings.
remove_fillers
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] pre_global_route.tcl]
global_route -start_incremental

# On an ECO layout the cells of the start are marked, and stay locked while
# the hold cells go in, which would otherwise push a neighbour aside.
set frozen_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [odb::dbIntProperty_find $inst frozen] ne "NULL"} {
    $inst setPlacementStatus LOCKED
    lappend frozen_cells $inst
  }
}

# FUNCTIONAL MODE
source $::env(FUNC_SDC)
set added [repair_mode func $margin $corner]

# SHIFT MODE
# As in the flow's repair after the tree, scan_en stays free and the
# functional port bounds are taken out.
source $::env(SHIFT_SDC)
unset_case_analysis [get_ports scan_en]
unset_path_exceptions -from [all_inputs]
unset_path_exceptions -to [all_outputs]
set added [concat $added [repair_mode shift $margin $corner]]

# PLACEMENT OF THE NEW CELLS
# Every other cell is locked, so that only the hold buffers move.
set locked {}
set new_names [dict create]
foreach inst $added { dict set new_names [$inst getName] 1 }
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_names [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# Two free sites each side of a new buffer keep the M1 pins around it
# reachable: a round that put two buffers beside the scan ports of the
# standard block left an M1 pin that no route pass could reach.
if {[llength $added] > 0} {
  set_placement_padding -instances $added -left 2 -right 2
}
detailed_placement
foreach inst [concat $locked $frozen_cells] {
  $inst setPlacementStatus PLACED
}

# ROUTING OF THE TOUCHED NETS
set touched [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
puts "Hold ECO: round $round at $corner, [llength $added] buffers, [dict size $touched] nets rerouted"
if {[llength $added] > 0} {
  route_clean $::env(REPORTS_DIR)/6_hold_${round}_${corner}_drc.rpt
}

filler_placement $::env(FILL_CELLS)
check_placement -verbose
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
