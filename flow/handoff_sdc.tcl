# RECORDS
# Each corner gives the mean arrival of each clock and the late and early
# arrival at every register clock pin (ps). The slow corner adds the pin that
# the helper chose there.
set mode $::env(HANDOFF_MODE)
set corners {ss tt ff}

proc stop {text} {
  puts "Hand-off constraints ($::mode): FAIL $text"
  error $text
}

set means {}
set middles {}
set helpers {}
foreach file $::env(HANDOFF_RECORDS) {
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    switch -- [lindex $line 0] {
      mean {
        lassign $line kind clock corner mean
        dict set means $clock $corner $mean
      }
      pin {
        lassign $line kind clock pin late early
        dict set middles $clock $pin $corner [expr {($late + $early) / 2.0}]
      }
      helper {
        lassign $line kind clock pin
        dict set helpers $clock $pin
      }
      "" {}
      default { stop "$file: cannot read the record '$line'" }
    }
  }
  close $channel
}
if {![regexp {^[0-9a-f]{12}$} $::env(HANDOFF_DB_ID)]} {
  stop "no checksum of the final database"
}

# REFERENCE PINS
# Sign-off picks the pin nearest the mean at each corner. A top reads one file
# for all corners, so the pin taken here is the one whose arrival stays nearest
# the mean over all three, and the build stops if even that one is off by more
# than the limit.
set offset_limit 1.0 ;# ps
set references {}
dict for {clock pins} $middles {
  if {![dict exists $helpers $clock]} {
    stop "no pin from the helper for $clock"
  }
  set best {}
  set best_offset Inf
  foreach pin [lsort [dict keys $pins]] {
    if {[dict size [dict get $pins $pin]] != [llength $corners]} continue
    set offset 0.0
    foreach corner $corners {
      set distance [expr {abs([dict get $pins $pin $corner] - [dict get $means $clock $corner])}]
      set offset [expr {max($offset, $distance)}]
    }
    if {$offset < $best_offset} {
      set best $pin
      set best_offset $offset
    }
  }
  if {$best eq ""} {
    stop "$clock: no register clock pin is timed at every corner"
  }
  if {$best_offset > $offset_limit} {
    stop [format "%s: the best pin %s is %.2f ps from the mean arrival, over %.1f ps" \
      $clock $best $best_offset $offset_limit]
  }
  if {![regexp {^\w+$} $clock] || [regexp {[{}\\&]} $best]} {
    stop "$clock or its reference pin $best cannot be written as it is"
  }
  dict set references $clock [dict create pin $best offset $best_offset]
  puts [format "Reference %s: %s, within %.2f ps of the mean at SS, TT and FF (the helper took %s at SS)" \
    $clock $best $best_offset [dict get $helpers $clock]]
}

# PROJECT CONSTRAINTS
set channel [open $::env(HANDOFF_PROJECT_SDC)]
set text [read $channel]
close $channel

proc replace {pattern replacement counts} {
  set found [regsub -all -- $pattern $::text $replacement ::text]
  if {$found ni $counts} {
    stop "$::env(HANDOFF_PROJECT_SDC): '$pattern' found $found times, expected $counts"
  }
}

# CLOCK TREES
# The netlist holds the built trees, so the clocks are always propagated.
replace {if \{\[info exists ::clock_tree_built\][^\n]*\{\n\s*([^\n]*)\n\}} {\1} 1

# MEAN ARRIVAL
replace {source /opt/signoff/sdc\.tcl\n} {} 1
dict for {clock reference} $references {
  set comment [format [join {
    "# Budgets count from the mean %s arrival at the block's registers:"
    "# %.2f ps at SS, %.2f ps at TT and %.2f ps at FF, on sign-off's extraction"
    "# of the final layout (6_final.odb, md5 %s). The clock pin below has"
    "# that arrival within %.2f ps at each corner."} \n] \
    $clock [dict get $means $clock ss] [dict get $means $clock tt] [dict get $means $clock ff] \
    $::env(HANDOFF_DB_ID) [dict get $reference offset]]
  set line "set \\1 \[list -clock $clock -reference_pin \[get_pins {[dict get $reference pin]}\]\]"
  replace "set (\\w+) \\\[at_mean_arrival $clock\\\]" "[string map {& \\&} $comment]\n$line" {1 2 3 4}
}

# SCAN CHAINS
replace {\n((?:#[^\n]*\n)*)set (\w+) \[get_fanin [^\n]*\nif \{[^\n]*\{\n\s*([^\n]*)\n\}} \
  "\n# The chains are stitched in this netlist, and scan_out is bounded like the scan inputs.\n\\3" {0 1}

regsub -all {\n{3,}} $text "\n\n" text
foreach leftover {at_mean_arrival /opt/signoff clock_tree_built get_fanin} {
  if {[string first $leftover $text] >= 0} {
    stop "the hand-off constraints still hold '$leftover'"
  }
}
if {[regexp -line {^\s*(if|source)\M} $text]} {
  stop "the hand-off constraints still hold a condition or a source"
}

set header [join [list \
  "# Hand-off constraints of kaimai_txs, $mode mode, written by make views" \
  "# from $::env(HANDOFF_PROJECT_NAME) and the final routed database." \
  "# They need only the block's netlist and the libraries."] \n]
set output $::env(HANDOFF_OUTPUT)
set draft [file join [file dirname $::env(HANDOFF_WRITTEN)] handoff.sdc]
set channel [open $draft w]
puts -nonewline $channel "$header\n\n$text"
close $channel

# SAME CONSTRAINTS
# Read on the final database, the hand-off file must give the timer the
# constraints that the project's file gave it at the slow corner, but for the
# reference pins.
foreach library [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(HANDOFF_DB)
read_sdc $draft
write_sdc -digits 4 $draft.written

proc constraint_lines {file} {
  set channel [open $file]
  set lines [lsearch -all -inline -not -regexp [split [read $channel] \n] {^#}]
  close $channel
  return $lines
}
set pin_map {}
dict for {clock reference} $references {
  lappend pin_map "{[dict get $helpers $clock]}" "{[dict get $reference pin]}"
}
set project [lmap line [constraint_lines $::env(HANDOFF_WRITTEN)] {string map $pin_map $line}]
set handoff [constraint_lines $draft.written]
if {$project ne $handoff} {
  set index 0
  while {[lindex $project $index] eq [lindex $handoff $index]} { incr index }
  stop "the hand-off constraints differ from the project's at line $index of write_sdc:\
    '[lindex $project $index]' against '[lindex $handoff $index]'"
}
file copy -force $draft $output
puts "Hand-off constraints ($mode): [llength $handoff] lines of write_sdc as the project's, written to $output"
