source [file join [file dirname [info script]] scan_trace.tcl]
source [file join [file dirname [info script]] route_clean.tcl]
source [file join [file dirname [info script]] hold_tag.tcl]

read_db $::env(FLITS_START)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set routed [expr {$::env(FLITS_STAGE) eq "routed"}]

proc location {inst} {
  set box [$inst getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Names follow the database's own form of escaped identifiers, with the
# brackets of a name that is not a bus escaped.
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [escaped $name]]
  if {$inst eq "NULL"} { error "Flits patch: FAIL $name is not in the start" }
  return $inst
}

proc is_storage {master} {
  return [regexp {^(DFF|SDF|DLL|DHL|ICG|fake)} $master]
}

# START CELLS
# Each logic cell of the start is marked, so that the later stages of the
# ECO move none of them.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE CORE_TIEHIGH CORE_TIELOW BLOCK}} {
    odb::dbIntProperty_create $inst frozen 1
  }
}

# ROUTER STATE
# Fill and decaps leave the rows, so that their sites are free for the new
# cells, and are placed again at the end.
if {$routed} {
  remove_fillers
  source $::env(FASTROUTE_TCL)
  source [file join [file dirname [info script]] pre_global_route.tcl]
  global_route -start_incremental
}

# PATCH LIST
set channel [open $::env(FLITS_PATCH)]
set lines [split [read $channel] \n]
close $channel

set new_cells {}
set lockups {}
set new_nets [dict create]
set touched [dict create]
set points {}
set clock_pins {}

proc new_net {name} {
  global new_nets block touched
  if {![dict exists $new_nets $name]} {
    set net [odb::dbNet_create $block [escaped "flits_$name"]]
    if {$net eq "NULL"} { error "Flits patch: FAIL net flits_$name exists in the start" }
    dict set new_nets $name $net
    dict set touched [$net getName] $net
  }
  return [dict get $new_nets $name]
}

# Returns the net of a reference, or "" for a clock pin, which is joined once
# the cell has its place.
proc reference_net {reference} {
  global block
  switch [lindex $reference 0] {
    new { return [new_net [lindex $reference 1]] }
    inst {
      lassign $reference kind name pin
      set inst [find_inst $name]
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} { error "Flits patch: FAIL $name/$pin has no net in the start" }
      return $net
    }
    clock { return "" }
    default { error "Flits patch: FAIL no rule for reference $reference" }
  }
}

# New registers keep their names; new gates and nets take a prefix, because
# the names of the two netlists' gates overlap.
foreach line $lines {
  if {$line eq ""} continue
  switch [lindex $line 0] {
    cell {
      lassign $line word name master
      if {[regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master -> drive flavour]} {
        set master SDFHx${drive}_$flavour
      }
      if {[string match ICG* $master]} { set master $::env(FLITS_GATE_MASTER) }
      if {![is_storage $master]} { regsub {_ASAP7_75t_[A-Z]+$} $master _ASAP7_75t_$::env(FLITS_LOGIC_FLAVOUR) master }
      set cell_name [escaped [expr {[is_storage $master] ? $name : "flits_$name"}]]
      if {[$block findInst $cell_name] ne "NULL"} { error "Flits patch: FAIL $cell_name exists in the start" }
      set master_object [$db findMaster $master]
      if {$master_object eq "NULL"} { error "Flits patch: FAIL no master $master" }
      set inst [odb::dbInst_create $block $master_object $cell_name]
      dict set cell_by_name $name $inst
      lappend new_cells $inst
    }
    pin {
      lassign $line word name pin reference
      set inst [dict get $cell_by_name $name]
      set net [reference_net $reference]
      if {$net eq ""} {
        lappend clock_pins [$inst findITerm $pin]
      } else {
        [$inst findITerm $pin] connect $net
        dict set touched [$net getName] $net
      }
    }
    point {
      lassign $line word name pin reference
      set inst [find_inst $name]
      set iterm [$inst findITerm $pin]
      set old [$iterm getNet]
      $iterm disconnect
      $iterm connect [reference_net $reference]
      lappend points [list $inst $old]
    }
    default { error "Flits patch: FAIL unread line $line" }
  }
}
foreach inst $new_cells {
  foreach supply {VDD VSS} {
    set iterm [$inst findITerm $supply]
    if {$iterm ne "NULL"} { $iterm connect [$block findNet $supply] }
  }
}

# DEAD GATES
# The old cones of the changed points lose their loads. A gate whose outputs
# then drive nothing is removed, and so on up the cone. Registers, macros,
# spares and ties with other loads stay.
proc sinks {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { incr count }
  }
  return $count
}

set removed {}
set queue {}
foreach point $points {
  lappend queue [[lindex $point 1] getName]
}
while {[llength $queue] > 0} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [sinks $net] > 0} continue
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    if {[dict exists $touched [$net getName]]} { dict unset touched [$net getName] }
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[is_storage $master] || [string match spare_* [$inst getName]] || [$inst isDoNotTouch]} continue
  set live 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [sinks [$iterm getNet]] > 0} { set live 1 }
  }
  if {$live} continue
  set inputs {}
  foreach iterm [$inst getITerms] {
    set input [$iterm getNet]
    if {$input eq "NULL" || [$input getSigType] in {POWER GROUND}} continue
    if {![$iterm isOutputSignal]} { lappend inputs $input }
  }
  lappend removed "[$inst getName] $master"
  odb::dbInst_destroy $inst
  if {[dict exists $touched [$net getName]]} { dict unset touched [$net getName] }
  odb::dbNet_destroy $net
  foreach input $inputs {
    dict set touched [$input getName] $input
    lappend queue [$input getName]
  }
}
set channel [open $::env(RESULTS_DIR)/$::env(FLITS_REMOVED) w]
foreach entry [lsort $removed] { puts $channel $entry }
close $channel

# PLACEMENT
# Each new cell starts at the mean place of what it connects to: the drivers
# that it reads, the start cells that it drives, and the other new cells as
# they settle. Clock and supply nets don't pull.
set new_set [dict create]
foreach inst $new_cells { dict set new_set [$inst getName] 1 }
set anchors [dict create]
set links [dict create]
foreach inst $new_cells {
  set fixed {}
  set others {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[$iterm isOutputSignal]} {
      foreach sink [$net getITerms] {
        set other [$sink getInst]
        if {$other eq $inst} continue
        if {[dict exists $new_set [$other getName]]} { lappend others $other } else { lappend fixed [location $other] }
      }
    } else {
      set driver [driver_of $net]
      if {$driver eq "NULL"} continue
      set other [$driver getInst]
      if {[dict exists $new_set [$other getName]]} { lappend others $other } else { lappend fixed [location $other] }
    }
  }
  dict set anchors [$inst getName] $fixed
  dict set links [$inst getName] $others
}

set all_fixed {}
dict for {name fixed} $anchors { set all_fixed [concat $all_fixed $fixed] }
set sum_x 0
set sum_y 0
foreach point $all_fixed {
  set sum_x [expr {$sum_x + [lindex $point 0]}]
  set sum_y [expr {$sum_y + [lindex $point 1]}]
}
set centre [list [expr {$sum_x / [llength $all_fixed]}] [expr {$sum_y / [llength $all_fixed]}]]
foreach inst $new_cells { dict set position [$inst getName] $centre }

for {set round 0} {$round < 40} {incr round} {
  foreach inst $new_cells {
    set name [$inst getName]
    set places [dict get $anchors $name]
    foreach other [dict get $links $name] { lappend places [dict get $position [$other getName]] }
    if {[llength $places] == 0} continue
    set x 0
    set y 0
    foreach place $places {
      set x [expr {$x + [lindex $place 0]}]
      set y [expr {$y + [lindex $place 1]}]
    }
    dict set position $name [list [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]]
  }
}
foreach inst $new_cells {
  lassign [dict get $position [$inst getName]] x y
  set master [$inst getMaster]
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

# Every start cell is locked while the new ones are legalized.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_set [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moves {}
foreach inst $new_cells {
  lappend moves [expr {double([distance [location $inst] [dict get $position [$inst getName]]]) / $dbu}]
}
set moves [lsort -real $moves]
puts [format "Flits patch: %d cells placed, legalizer moved them by %.2f um at the median and %.2f um at most" \
  [llength $new_cells] [lindex $moves [expr {[llength $moves] / 2}]] [lindex $moves end]]

# SCAN ENABLE AND CLOCK
# New flops and gates take scan enable from the nearest start flop's net, and
# a gate takes the clock net of the nearest start flop on the core_clk tree
# that no gate drives: a leaf of the tree once it is built, else the port.
set scan_flops {}
set free_flops {}
foreach inst [$block getInsts] {
  if {[dict exists $new_set [$inst getName]] || [string match spare_* [$inst getName]]} continue
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lappend scan_flops $inst
  set clock_net [[$inst findITerm CLK] getNet]
  set driver [driver_of $clock_net]
  if {[clock_source [$inst findITerm CLK]] eq "core_clk"
      && ($driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]])} {
    lappend free_flops $inst
  }
}

proc nearest {inst candidates} {
  set here [location $inst]
  set best ""
  set best_distance -1
  foreach other $candidates {
    set gap [distance $here [location $other]]
    if {$best_distance < 0 || $gap < $best_distance} {
      set best $other
      set best_distance $gap
    }
  }
  return $best
}

foreach inst $new_cells {
  set enable [$inst findITerm SE]
  if {$enable eq "NULL"} continue
  set net [[[nearest $inst $scan_flops] findITerm SE] getNet]
  $enable connect $net
  dict set touched [$net getName] $net
}
# With FLITS_CLOCK_LEVEL at trunk, a gate takes the net that feeds that
# leaf's buffer instead, where the leaves by the bank arrive late.
foreach iterm $clock_pins {
  set inst [$iterm getInst]
  set source [nearest $inst $free_flops]
  set net [[$source findITerm CLK] getNet]
  set driver [driver_of $net]
  if {$::env(FLITS_CLOCK_LEVEL) eq "trunk" && $driver ne "NULL"
      && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set net [[[$driver getInst] findITerm A] getNet]
  }
  $iterm connect $net
  dict set touched [$net getName] $net
  puts "Flits patch: [$inst getName] clocked from [$net getName], beside [$source getName]"
}

# SCAN CHAINS
# The new flops go four to a chain, so the chains stay within one flop of each
# other. A group is spliced into the link of a chain between two core_clk flops
# nearest to it. A chain without such a link, all on tx_clk or pclk, takes its
# group at its start, behind scan_in, with a lockup latch on the group's clock
# before its first flop, as where any chain passes from one tree to the next.
proc next_element {net} {
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} { return $iterm }
      if {[string match DLL* $master] && $pin eq "D"} { return $iterm }
      if {[regexp {^(BUF|HB|INV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
      }
    }
  }
  return NULL
}

set new_flops {}
foreach inst $new_cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} { lappend new_flops $inst }
}
set chain_count 16
set per_chain [expr {[llength $new_flops] / $chain_count}]
if {$per_chain * $chain_count != [llength $new_flops]} {
  error "Flits patch: FAIL [llength $new_flops] new flops do not split evenly over $chain_count chains"
}

# A link is the flop or latch that launches, or "" for scan_in, and the flop
# or latch whose data input it reaches.
set links_by_chain [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous ""
  set chain_links {}
  set first ""
  while {1} {
    set iterm [next_element $net]
    if {$iterm eq "NULL"} break
    set inst [$iterm getInst]
    if {$first eq ""} { set first $inst }
    if {$previous ne "" && [string match SDFH* [[$inst getMaster] getName]]
        && [clock_source [$previous findITerm CLK]] eq "core_clk" && [clock_source [$inst findITerm CLK]] eq "core_clk"} {
      lappend chain_links [list $previous $inst]
    }
    set previous [expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : ""}]
    set output [expr {[string match DLL* [[$inst getMaster] getName]] ? "Q" : "QN"}]
    set net [[$inst findITerm $output] getNet]
  }
  if {[llength $chain_links] == 0} { set chain_links [list [list "" $first]] }
  dict set links_by_chain $chain $chain_links
}

# Groups of neighbouring bits, which the placement keeps together.
set ordered {}
foreach entry [lsort -dictionary -index 0 [lmap inst $new_flops { list [$inst getName] $inst }]] {
  lappend ordered [lindex $entry 1]
}
set groups {}
for {set index 0} {$index < [llength $ordered]} {incr index $per_chain} {
  lappend groups [lrange $ordered $index [expr {$index + $per_chain - 1}]]
}

set pairs {}
for {set group 0} {$group < [llength $groups]} {incr group} {
  set members [lindex $groups $group]
  set x 0
  set y 0
  foreach inst $members { lassign [location $inst] px py; set x [expr {$x + $px}]; set y [expr {$y + $py}] }
  set centre [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
  dict for {chain chain_links} $links_by_chain {
    set best ""
    set best_distance -1
    foreach link $chain_links {
      set gap [distance $centre [location [lindex $link 1]]]
      if {$best_distance < 0 || $gap < $best_distance} { set best $link; set best_distance $gap }
    }
    lappend pairs [list $best_distance $group $chain $best]
  }
}

set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set chain_done [dict create]
set group_done [dict create]
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair gap group chain link
  if {[dict exists $group_done $group] || [dict exists $chain_done $chain]} continue
  dict set group_done $group 1
  dict set chain_done $chain 1
  lassign $link before after
  set members [lindex $groups $group]
  set data_in [$after findITerm [expr {[string match DLL* [[$after getMaster] getName]] ? "D" : "SI"}]]
  set net [$data_in getNet]
  $data_in disconnect
  foreach inst $members {
    [$inst findITerm SI] connect $net
    dict set touched [$net getName] $net
    set net [[$inst findITerm QN] getNet]
  }
  set last [lindex $members end]
  if {$before eq "" && [clock_source [$after findITerm CLK]] ne "core_clk"} {
    set name "scan_lockup_${chain}_flits"
    set latch [odb::dbInst_create $block $lockup_master $name]
    lassign [location $last] x y
    $latch setLocation [expr {int($x)}] [expr {int($y)}]
    $latch setPlacementStatus PLACED
    [$latch findITerm D] connect $net
    [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
    [$latch findITerm VDD] connect [$block findNet VDD]
    [$latch findITerm VSS] connect [$block findNet VSS]
    set net [odb::dbNet_create $block "${name}_q"]
    [$latch findITerm Q] connect $net
    lappend new_cells $latch
    lappend lockups $latch
  }
  $data_in connect $net
  dict set touched [$net getName] $net
  puts [format "Flits patch: chain %2d takes %s to %s between %s and %s, %.1f um away" $chain \
    [[lindex $members 0] getName] [[lindex $members end] getName] [expr {$before eq "" ? "scan_in" : [$before getName]}] \
    [$after getName] [expr {double($gap) / $dbu}]]
}
if {[dict size $chain_done] != $chain_count} { error "Flits patch: FAIL only [dict size $chain_done] chains took flops" }

# Lockups go where the legalizer finds room, with the rest locked again.
if {[llength $lockups] > 0} {
  set locked {}
  set lockup_set [dict create]
  foreach latch $lockups { dict set lockup_set [$latch getName] 1 }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $lockup_set [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
}

# SLEW OF THE NEW NETS
# On placement estimates at the slow corner. Only the nets that the patch
# touched may take buffers and only new cells may change size, with every
# start cell locked, because the repair legalizes what it may move. Setup is
# left to the SLVT logic: placement estimates read the new paths some 200 ps
# better than sign-off's extraction, and a setup repair on them gave the
# SLVT cells back to RVT and LVT on paths that it took to be met.
if {$routed} {
  foreach library $::env(SLOW_LIB_FILES) { read_liberty $library }
  source $::env(SET_RC_TCL)
  set ::clock_tree_built 1
  source $::env(FUNC_SDC)
  set held_cells {}
  set held_nets {}
  foreach inst [$block getInsts] {
    if {[odb::dbIntProperty_find $inst frozen] ne "NULL"} {
      if {![$inst isDoNotTouch]} { lappend held_cells [$inst getName] }
      if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    }
  }
  foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]] && [$net getSigType] ni {POWER GROUND} && ![$net isDoNotTouch]} {
      lappend held_nets [$net getName]
    }
  }
  set_dont_touch [get_cells $held_cells]
  set_dont_touch [get_nets $held_nets]
  estimate_parasitics -placement
  set before [llength [$block getInsts]]
  hold_tag_mark
  repair_design

  # Hold cells of the repair are tagged with their cause for the hold account.
  set hold_added {}
  foreach inst [hold_tag_new] {
    if {[string match HB* [[$inst getMaster] getName]]} { lappend hold_added $inst }
  }
  hold_tag_record $hold_added $::env(REPORTS_DIR)/7_1_patch_hold.rpt
  foreach inst $hold_added {
    odb::dbStringProperty_create $inst hold_mode func
    odb::dbStringProperty_create $inst hold_stage flits
  }
  puts "Flits patch: repair added [expr {[llength [$block getInsts]] - $before}] cells; worst setup slack [format %.1f [worst_slack -max]] ps on placement estimates"
  unset_dont_touch [get_cells $held_cells]
  unset_dont_touch [get_nets $held_nets]

  # The repair may have removed cells and nets of the patch, so the new
  # cells are those without the start's mark.
  set new_cells {}
  foreach inst [$block getInsts] {
    if {[odb::dbIntProperty_find $inst frozen] ne "NULL"} {
      if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    } elseif {[[$inst getMaster] getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
      lappend new_cells $inst
    }
  }
  foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
    }
  }
}

# ROUTING
if {$routed} {
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  route_clean $::env(REPORTS_DIR)/7_1_patch_drc.rpt
  filler_placement $::env(FILL_CELLS)
}
check_placement -verbose

set counts [dict create]
foreach inst $new_cells {
  set kind [expr {[string match SDFH* [[$inst getMaster] getName]] ? "flops" :
    [string match ICG* [[$inst getMaster] getName]] ? "clock gates" : "gates"}]
  dict incr counts $kind
}
puts "Flits patch: [llength $new_cells] cells added ([dict get $counts flops] flops, [dict get $counts {clock gates}] clock gates,\
 [dict get $counts gates] gates), [llength $removed] removed, [dict size $touched] nets touched"
write_db $::env(RESULTS_DIR)/$::env(FLITS_OUTPUT)
