# COUNTER CLEAR ECO
# Release 1.3 clears an event counter on a write to its offset. In the 1.2
# netlist the synchronous reset reaches each counter bit through gates that
# feed that counter alone, so the clear is merged into the reset: the reset
# pins of each counter move to a net of its own, which carries the reset or
# the counter's clear. The new logic is built from spare cells, which keep
# their names and places. Nothing else is added, removed, moved or resized.
source [file join [file dirname [info script]] spare_plan.tcl]

read_db $::env(ECO_BASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Counters, each with its register offset in words and the name of its bits.
set counters {
  vc_mismatch  4 u_ingress.cnt_vc_mismatch
  ack_ignored  5 u_replay.cnt_ack_ignored
  nack_ignored 6 u_replay.cnt_nack_ignored
  replay       7 u_replay.cnt_replay
  timeout      8 u_replay.cnt_timeout
}

proc sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# The database keeps a bus bit's brackets escaped.
proc net_at {inst_name pin_name} {
  set inst [[ord::get_db_block] findInst [string map {\[ \\[ \] \\]} $inst_name]]
  if {$inst eq "NULL"} { error "Counter clear: FAIL no cell $inst_name" }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "Counter clear: FAIL no net on $inst_name/$pin_name" }
  return [$iterm getNet]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

# SIGNALS OF RELEASE 1.2
# The write strobe is the enable of the register file's clock gate, besides
# the reset. Each index bit has its register's inverted output and, behind
# one inverter, its true value.
set signal [dict create]
dict set signal strobe [net_at u_apb_regs.u_regfile_gate._02_ A]
foreach bit {0 1 2 3 4} {
  set inverted [net_at "u_apb_regs.access_index\[$bit\]\$_DFFE_PP_" QN]
  dict set signal index_n$bit $inverted
  foreach iterm [$inverted getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match INV* [[$inst getMaster] getName]]} {
      dict set signal index$bit [output_net $inst]
      break
    }
  }
  if {![dict exists $signal index$bit]} { error "Counter clear: FAIL no inverter on index bit $bit" }
}

# RESET TREE
# Every net behind the last reset synchronizer stage through buffers and
# inverters, with its polarity: 1 where the net is high in reset.
set polarity [dict create]
set pending [list [net_at "u_core_rst_sync.stage3\$_DFF_P_" QN]]
dict set polarity [[lindex $pending 0] getName] 1
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master]} continue
    set out [output_net $inst]
    if {$out eq "NULL" || [dict exists $polarity [$out getName]]} continue
    set value [dict get $polarity [$net getName]]
    if {[string match INV* $master]} { set value [expr {1 - $value}] }
    dict set polarity [$out getName] $value
    lappend pending $out
  }
}
puts "Counter clear: [dict size $polarity] nets in the core reset tree"

# CONES
# Each counter's logic back from its D pins to registers, ports and the
# reset tree. Every cell there that takes the reset must feed this counter
# alone, or the reset cannot be split.
set owner [dict create]
foreach {name offset pattern} $counters {
  set registers {}
  foreach inst [$block getInsts] {
    set name_text [$inst getName]
    if {[string equal -length [string length $pattern] $pattern $name_text]
        && [regexp {^\\?\[\d+\\?\](\$.*)?$} [string range $name_text [string length $pattern] end]]} {
      lappend registers $inst
    }
  }
  if {[llength $registers] != 16} { error "Counter clear: FAIL $name has [llength $registers] registers, not 16" }
  dict set bits $name $registers
  set cone [dict create]
  set pending {}
  foreach reg $registers {
    dict set owner [$reg getName] $name
    lappend pending [[$reg findITerm D] getNet]
  }
  set reset_pins {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[sequential $inst] || [dict exists $cone [$inst getName]]} continue
      dict set cone [$inst getName] $inst
      foreach input [$inst getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
        if {[dict exists $polarity [[$input getNet] getName]]} {
          lappend reset_pins $input
        } else {
          lappend pending [$input getNet]
        }
      }
    }
  }
  dict set cones $name $cone
  dict set resets $name $reset_pins
}

proc reaches {inst} {
  set found [dict create]
  set pending [list [output_net $inst]]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[sequential $load]} {
        set name [expr {[dict exists $::owner [$load getName]] && [[$iterm getMTerm] getName] eq "D"
          ? [dict get $::owner [$load getName]] : "[$load getName]/[[$iterm getMTerm] getName]"}]
        dict set found $name 1
      } else {
        lappend pending [output_net $load]
      }
    }
    if {[llength [$net getBTerms]] > 0} { dict set found port 1 }
  }
  return [dict keys $found]
}

foreach {name offset pattern} $counters {
  foreach iterm [dict get $resets $name] {
    set fed [reaches [$iterm getInst]]
    if {$fed ne [list $name]} {
      error "Counter clear: FAIL [[$iterm getInst] getName] takes the reset for $name and also feeds [join $fed {, }]"
    }
  }
}

# NEW LOGIC
# The clear of the counter at word offset 4 + k (k = 0 to 3) is the write
# strobe and the decode ~index4 & ~index3 & index2 & (index[1:0] == k), and
# that of TIMEOUT_COUNT at offset 8 is the strobe and ~index4 & index3. The
# strobe holds the check of a valid offset, so the upper index bits need no
# term. It is also the latest input, so it enters only at the last gate,
# which joins the clear and the reset. Each gate is a row of name, spare
# type and its inputs by pin.
set gates {
  decode_low    nor2  {A index4 B index3}
  decode_group  nand2 {A decode_low B index2}
  decode_timeout nor2 {A index4 B index_n3}
}
set selects {vc_mismatch {index_n1 index_n0} ack_ignored {index_n1 index0}
  nack_ignored {index1 index_n0} replay {index1 index0}}

# The counter's active-high reset net that takes most of its pins feeds its gate.
foreach {name offset pattern} $counters {
  set count [dict create]
  foreach iterm [dict get $resets $name] {
    set net [$iterm getNet]
    if {[dict get $polarity [$net getName]]} { dict incr count [$net getName] }
  }
  if {[dict size $count] == 0} { error "Counter clear: FAIL no active-high reset net reaches $name" }
  set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $count] 0]
  dict set signal reset_$name [$block findNet $best]
  if {$name eq "timeout"} {
    set decode decode_timeout
  } else {
    lassign [dict get $selects $name] high low
    lappend gates select_$name nand2 [list A $high B $low]
    lappend gates decode_$name nor2 [list A decode_group B select_$name]
    set decode decode_$name
  }
  lappend gates ${name}_rst_n aoi21 [list A1 strobe A2 $decode B reset_$name]
  lappend gates ${name}_rst inv [list A ${name}_rst_n]
}

# SPARE CHOICE
# Each gate takes the nearest unused spare of its type to the cells that it
# serves: the counter's reset pins, or for the shared decode the strobe's
# driver and all counters.
set free [dict create]
foreach inst [$block getInsts] {
  if {![spare_cell $inst]} continue
  lassign [spare_name_parts [$inst getName]] cluster type
  if {$type in {tie flop}} continue
  dict lappend free $type $inst
}
proc anchor {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [centre [$iterm getInst]] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}
set all_resets {}
foreach {name offset pattern} $counters {
  dict set anchors $name [anchor [dict get $resets $name]]
  set all_resets [concat $all_resets [dict get $resets $name]]
}
set shared_anchor [anchor [concat $all_resets [[dict get $signal strobe] getITerms]]]

# The counters' own gates drive the reset pins, so they choose first.
set shared {}
set own {}
foreach {gate type inputs} $gates {
  if {$gate in {decode_low decode_group}} { lappend shared $gate $type $inputs } else { lappend own $gate $type $inputs }
}
set used {}
foreach {gate type inputs} [concat $own $shared] {
  set where $shared_anchor
  foreach {name offset pattern} $counters {
    if {[string match *$name* $gate]} { set where [dict get $anchors $name] }
  }
  lassign $where ax ay
  set best ""
  set best_distance 1e18
  foreach inst [dict get $free $type] {
    lassign [centre $inst] cx cy
    set distance [expr {abs($cx - $ax) + abs($cy - $ay)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "Counter clear: FAIL no spare $type left for $gate" }
  dict set free $type [lsearch -all -inline -not -exact [dict get $free $type] $best]
  dict set spare_of $gate $best
  lappend used [list $gate $type $best $inputs]
}

# CONNECTIONS
# A used spare leaves its tie nets and drives a new net named after its gate.
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} { dict set ::touched [$net getName] $net }
}
foreach item $used {
  lassign $item gate type inst inputs
  $inst setDoNotTouch 0
  set net [odb::dbNet_create $block eco_$gate]
  dict set signal $gate $net
  touch $net
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { $iterm connect $net }
  }
}
foreach item $used {
  lassign $item gate type inst inputs
  foreach {pin source} $inputs {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    touch $old
    if {$old ne "NULL" && [$old isDoNotTouch]} { $old setDoNotTouch 0 }
    $iterm disconnect
    $iterm connect [dict get $signal $source]
    touch [dict get $signal $source]
  }
  $inst setDoNotTouch 1
}

# RESET PINS
set moved 0
foreach {name offset pattern} $counters {
  foreach iterm [dict get $resets $name] {
    set old [$iterm getNet]
    touch $old
    set target [expr {[dict get $polarity [$old getName]] ? "${name}_rst" : "${name}_rst_n"}]
    $iterm disconnect
    $iterm connect [dict get $signal $target]
    incr moved
  }
}

# Every new net must have loads.
foreach item $used {
  set net [dict get $signal [lindex $item 0]]
  if {[llength [$net getITerms]] < 2} { error "Counter clear: FAIL [$net getName] drives nothing" }
}

# REPORT
set channel [open $::env(RESULTS_DIR)/$::env(ECO_SPARES) w]
puts $channel "# spare type master x_um y_um net inputs"
foreach item $used {
  lassign $item gate type inst inputs
  lassign [centre $inst] cx cy
  set pins {}
  foreach {pin source} $inputs { lappend pins $pin=[[dict get $signal $source] getName] }
  puts $channel [format "%s %s %s %.3f %.3f eco_%s %s" [$inst getName] $type [[$inst getMaster] getName] \
    [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}] $gate [join $pins ,]]
}
close $channel
set channel [open $::env(RESULTS_DIR)/$::env(ECO_NETS) w]
foreach name [lsort [dict keys $touched]] { puts $channel $name }
close $channel

puts "Counter clear: [llength $used] spares used, $moved reset pins moved, [dict size $touched] nets touched"
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
