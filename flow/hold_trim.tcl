# HOLD CELL TRIM
# The repair after the tree adds hold cells on the placement's estimate, and
# some of them are not needed once the layout is routed and extracted. This
# stage takes out the hold buffers that every mode at every corner can spare,
# judged together: a cell goes only if each path through it, and through every
# hold cell before and after it, keeps the margin once the delays of all the
# cells taken out on it are subtracted. The result is then timed again in every
# mode at every corner before it is kept.
#
# TRIM_PHASE survey: the slack through each hold cell and its delay, at
#   TRIM_CORNER on sign-off's extraction of TRIM_INPUT (TRIM_SPEF)
# TRIM_PHASE apply: the removal chosen from the three surveys, with the cells
#   named in TRIM_KEEP left in, written to TRIM_OUTPUT
# TRIM_PHASE verify: the endpoints of TRIM_INPUT under the margin at
#   TRIM_CORNER on its TRIM_SPEF, and the removed cells on their paths
set ::trim_dir [file dirname [info script]]
source [file join $::trim_dir hold_buffers.tcl]
source [file join $::trim_dir route_clean.tcl]

set phase $::env(TRIM_PHASE)
set corners {fast typical slow}
set modes {func shift}
set results $::env(RESULTS_DIR)
# In ps, the hold ECO's margin, on the same parasitics. TRIM_MARGIN
# stands in for it only in the bad case.
set margin [expr {[info exists ::env(TRIM_MARGIN)] ? $::env(TRIM_MARGIN) : $::env(ECO_HOLD_MARGIN)}]

proc trim_load {corner input} {
  switch $corner {
    fast    { set libraries $::env(FAST_LIB_FILES) }
    typical { set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
    slow    { set libraries $::env(SLOW_LIB_FILES) }
    default { error "hold trim: unknown corner $corner" }
  }
  foreach library $libraries {
    read_liberty $library
  }
  read_db $input
}

# The modes as the repairs read them: the shift constraints on top of the
# functional ones, with scan_en free and the functional port bounds out.
proc trim_mode {mode} {
  set ::clock_tree_built 1
  source $::env(FUNC_SDC)
  if {$mode eq "shift"} {
    source $::env(SHIFT_SDC)
    unset_case_analysis [get_ports scan_en]
    unset_path_exceptions -from [all_inputs]
    unset_path_exceptions -to [all_outputs]
  }
}

proc trim_number {object property} {
  set value [string tolower [get_property $object $property]]
  if {$value in {inf +inf} || ([string is double -strict $value] && abs($value) >= 1e29)} { return none }
  if {![string is double -strict $value] || $value in {nan -nan -inf}} {
    error "hold trim: [get_full_name $object] has no readable $property ($value)"
  }
  return $value
}

# Buffers only: an inverter taken out alone would invert its loads.
proc trim_candidate {inst} {
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { return 0 }
  if {[hold_property $inst hold_stage] eq "resized"} { return 0 }
  foreach pin {A Y} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} { return 0 }
  }
  return 1
}

# SURVEY
if {$phase eq "survey"} {
  set corner $::env(TRIM_CORNER)
  trim_load $corner $::env(TRIM_INPUT)
  read_spef $::env(TRIM_SPEF)
  set table [open $results/6_2_trim_survey_$corner.txt w]
  set cells 0
  foreach mode $modes {
    trim_mode $mode
    foreach entry [hold_cells] {
      set inst [lindex $entry 0]
      if {![trim_candidate $inst]} continue
      set name [$inst getName]
      set output [get_pins $name/Y]
      set input [get_pins $name/A]
      set slack none
      set delay 0.0
      foreach edge {rise fall} {
        set edge_slack [trim_number $output slack_min_$edge]
        if {$edge_slack ne "none" && ($slack eq "none" || $edge_slack < $slack)} { set slack $edge_slack }
        set out_arrival [trim_number $output arrival_min_$edge]
        set in_arrival [trim_number $input arrival_min_$edge]
        if {$out_arrival ne "none" && $in_arrival ne "none"} {
          set delay [expr {max($delay, $out_arrival - $in_arrival)}]
        }
      }
      puts $table "$name $mode $slack $delay"
      incr cells
    }
  }
  close $table
  puts "Hold trim: survey at $corner, $cells rows"
  exit
}

# VERIFY
if {$phase eq "verify"} {
  set corner $::env(TRIM_CORNER)
  trim_load $corner $::env(TRIM_INPUT)
  read_spef $::env(TRIM_SPEF)
  set removed [dict create]
  set channel [open $results/6_2_trim_removed.txt]
  foreach line [split [read $channel] \n] {
    if {[llength $line] == 2} { dict lappend removed [lindex $line 1] [lindex $line 0] }
  }
  close $channel
  set report [open $results/6_2_trim_verify_$corner.txt w]
  set misses 0
  foreach mode $modes {
    trim_mode $mode
    foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
      incr misses
      set end [get_full_name [get_property $path endpoint]]
      set blamed {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        # Ports have no instance pin, and no removed cell sat on a port's net.
        if {[catch {sta::sta_to_db_pin $pin} db_pin] || $db_pin eq "NULL"} continue
        set net [$db_pin getNet]
        if {$net ne "NULL" && [dict exists $removed [$net getName]]} {
          lappend blamed {*}[dict get $removed [$net getName]]
        }
      }
      puts $report [format "miss %s %s %.2f %s" $mode $end [get_property $path slack] [lsort -unique $blamed]]
    }
  }
  close $report
  puts "Hold trim: verify at $corner, $misses endpoints under $margin ps"
  exit
}

if {$phase ne "apply"} {
  error "hold trim: unknown phase $phase"
}

# APPLY
trim_load typical $::env(TRIM_INPUT)
set block [ord::get_db_block]

# Worst slack and largest delay per cell, corner and mode.
set slack [dict create]
set delay [dict create]
foreach corner $corners {
  set channel [open $results/6_2_trim_survey_$corner.txt]
  set rows 0
  foreach line [split [read $channel] \n] {
    if {$line eq ""} continue
    if {[llength $line] != 4} { error "hold trim: unreadable survey line '$line'" }
    lassign $line name mode value cell_delay
    dict set slack $name $corner,$mode $value
    dict set delay $name $corner,$mode $cell_delay
    incr rows
  }
  close $channel
  if {$rows == 0} { error "hold trim: the survey at $corner is empty" }
}
set keep [dict create]
if {[file exists $::env(TRIM_KEEP)]} {
  set channel [open $::env(TRIM_KEEP)]
  foreach name [read $channel] { dict set keep $name 1 }
  close $channel
}

# Hold cells before and after each cell, through hold cells only.
set ::hold [dict create]
foreach entry [hold_cells] {
  dict set ::hold [[lindex $entry 0] getName] [lindex $entry 0]
}
proc trim_related {inst} {
  set related {}
  set driver [driver_of [[$inst findITerm A] getNet]]
  while {$driver ne "NULL" && [dict exists $::hold [[$driver getInst] getName]]} {
    set upper [$driver getInst]
    lappend related [$upper getName]
    set input [$upper findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set driver [driver_of [$input getNet]]
  }
  set pending [list $inst]
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set net [[$current findITerm Y] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      if {[dict exists $::hold [$load getName]] && [$load findITerm Y] ne "NULL"} {
        lappend related [$load getName]
        lappend pending $load
      }
    }
  }
  return $related
}

# The cells with the least delay go first, so that a chain keeps its longest.
set order {}
dict for {name inst} $::hold {
  if {![dict exists $slack $name] || [dict exists $keep $name] || ![trim_candidate $inst]} continue
  lappend order [list [dict get $delay $name fast,func] $name]
}
set used [dict create]
set chosen {}
foreach entry [lsort -real -index 0 $order] {
  set name [lindex $entry 1]
  set group [concat [list $name] [trim_related [dict get $::hold $name]]]
  set fits 1
  foreach member $group {
    if {![dict exists $slack $member]} continue
    dict for {key value} [dict get $slack $member] {
      if {$value eq "none"} continue
      set spent [expr {[dict exists $used $member,$key] ? [dict get $used $member,$key] : 0.0}]
      if {$value - $spent - [dict get $delay $name $key] < $margin} { set fits 0; break }
    }
    if {!$fits} break
  }
  if {!$fits} continue
  foreach member $group {
    dict for {key value} [dict get $delay $name] {
      set spent [expr {[dict exists $used $member,$key] ? [dict get $used $member,$key] : 0.0}]
      dict set used $member,$key [expr {$spent + $value}]
    }
  }
  lappend chosen $name
}

# REMOVAL
# Each cell's loads join its input net, and the router follows the changed
# nets as in the hold ECO.
remove_fillers
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] pre_global_route.tcl]
global_route -start_incremental
set area 0.0
set joined [dict create]
set merged [dict create]
foreach name $chosen {
  set inst [$block findInst $name]
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  set area [expr {$area + [hold_area $inst]}]
  # A load may be a shift-pass cell, whose dont_touch mark stops the
  # reconnection; the mark is lifted for it and set again.
  foreach iterm [$output_net getITerms] {
    set load [$iterm getInst]
    if {$load eq $inst} continue
    set marked [$load isDoNotTouch]
    if {$marked} { $load setDoNotTouch 0 }
    $iterm disconnect
    $iterm connect $input_net
    if {$marked} { $load setDoNotTouch 1 }
  }
  # The shift pass marks its cells dont_touch against the functional setup
  # repair. This stage judges both modes, so the mark does not hold here.
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  if {[$output_net getWire] ne "NULL"} { odb::dbWire_destroy [$output_net getWire] }
  dict set merged [$output_net getName] [$input_net getName]
  odb::dbNet_destroy $output_net
  dict set joined $name [$input_net getName]
}

# A net that a later removal merged into its own input is named by the net
# that took its loads.
set listing [open $results/6_2_trim_removed.txt w]
set touched [dict create]
dict for {name net_name} $joined {
  while {[dict exists $merged $net_name]} { set net_name [dict get $merged $net_name] }
  puts $listing "$name $net_name"
  dict set touched $net_name 1
}
close $listing
dict for {net_name flag} $touched {
  set net [$block findNet $net_name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
if {[llength $chosen] > 0} {
  route_clean $::env(REPORTS_DIR)/6_2_trim_drc.rpt
}
filler_placement $::env(FILL_CELLS)
check_placement -verbose
write_db $::env(TRIM_OUTPUT)
puts [format "Hold trim: %d of %d hold cells taken out, %.2f um2, %d nets rerouted, %d kept by request" \
  [llength $chosen] [dict size $::hold] $area [dict size $touched] [dict size $keep]]
