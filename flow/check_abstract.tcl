set check "Abstract check (LEF against DEF)"
set failures {}
set notes {}

proc fail {text} {
  lappend ::failures $text
}

proc verdict {} {
  set report [open $::env(ABSTRACT_REPORT) w]
  foreach line $::notes {
    puts "$::check: $line"
    puts $report $line
  }
  foreach failure $::failures {
    puts $report "FAIL $failure"
  }
  foreach failure [lrange $::failures 0 19] {
    puts "$::check: FAIL $failure"
  }
  if {[llength $::failures] > 20} {
    puts "$::check: FAIL and [expr {[llength $::failures] - 20}] more in $::env(ABSTRACT_REPORT)"
  }
  if {[llength $::failures] > 0} {
    puts $report "FAIL ([llength $::failures])"
    close $report
    error "$::check: FAIL ([llength $::failures])"
  }
  puts $report PASS
  close $report
  puts "$::check: PASS"
}

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc shape {layer box} {
  return [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc shape_text {shape} {
  lassign $shape layer x1 y1 x2 y2
  return "$layer ([um $x1] [um $y1] [um $x2] [um $y2])"
}

# ABSTRACT
# Read with the technology LEF only, as a top reads it. Any message of the
# reader fails, and so does a pin or macro that the text has and the reader
# dropped.
set lef $::env(ABSTRACT_LEF)
read_lef $::env(TECH_LEF)
sta::redirect_string_begin
set lef_error [catch {read_lef $lef} message]
set output [sta::redirect_string_end]
if {$lef_error} {
  fail "cannot read $lef: $message"
}
foreach line [split $output \n] {
  if {[regexp {WARNING|ERROR} $line]} {
    fail "while reading: [string trim $line]"
  }
}
set master [[ord::get_db] findMaster kaimai_txs]
if {$master eq "NULL"} {
  fail "$lef has no macro kaimai_txs"
  verdict
}

set channel [open $lef]
set text [read $channel]
close $channel
set macros [regexp -all -line {^\s*MACRO\s} $text]
set pin_statements [regexp -all -line {^\s*PIN\s} $text]
if {$macros != 1} {
  fail "$lef holds $macros macros"
}
if {$pin_statements != [llength [$master getMTerms]]} {
  fail "$lef has $pin_statements PIN statements, of which the reader kept [llength [$master getMTerms]]"
}
if {![regexp -line {^\s*END\s+LIBRARY\s*$} $text]} {
  fail "$lef does not end with END LIBRARY"
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set abstract_pins {}
foreach term [$master getMTerms] {
  set shapes {}
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      lappend shapes [shape [[$box getTechLayer] getName] $box]
    }
  }
  dict set abstract_pins [$term getName] [dict create signal [$term getSigType] \
    direction [$term getIoType] shapes [lsort $shapes]]
}
set obstructions {}
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [shape [[$box getTechLayer] getName] $box]
}

# FACTS FOR THE GDS
set facts [open $::env(ABSTRACT_FACTS).tmp w]
puts $facts "units $dbu"
puts $facts "size [$master getWidth] [$master getHeight]"
dict for {name pin} $abstract_pins {
  foreach shape [dict get $pin shapes] {
    puts $facts "pin $name [dict get $pin signal] [join $shape]"
  }
}
dict for {layer shapes} $obstructions {
  foreach shape $shapes {
    puts $facts "obs [join $shape]"
  }
}
close $facts
file rename -force $::env(ABSTRACT_FACTS).tmp $::env(ABSTRACT_FACTS)

# LAYOUT
foreach library [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $library
}
read_def $::env(ABSTRACT_DEF)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "cannot read $::env(ABSTRACT_DEF)"
  verdict
}
set die [$block getDieArea]
set x0 [$die xMin]
set y0 [$die yMin]
set width [$master getWidth]
set height [$master getHeight]

# OUTLINE
set origin [$master getOrigin]
if {[lindex $origin 0] != 0 || [lindex $origin 1] != 0} {
  fail "the abstract's origin is $origin, not 0 0"
}
if {[$die dx] != $width || [$die dy] != $height} {
  fail "the abstract is [um $width] x [um $height] um, the layout [um [$die dx]] x [um [$die dy]] um"
}
lappend notes "outline [um $width] x [um $height] um, as the layout's die"

proc side {shape} {
  lassign $shape layer x1 y1 x2 y2
  set sides {}
  if {$x1 == 0} { lappend sides west }
  if {$x2 == $::width} { lappend sides east }
  if {$y1 == 0} { lappend sides south }
  if {$y2 == $::height} { lappend sides north }
  return [join $sides +]
}

# SIGNAL AND SUPPLY PINS
# Each pin of the layout must be in the abstract by name, with the same use,
# direction and shapes (layer and position relative to the outline).
set layout_pins {}
foreach term [$block getBTerms] {
  set shapes {}
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      lassign [shape [[$box getTechLayer] getName] $box] layer x1 y1 x2 y2
      lappend shapes [list $layer [expr {$x1 - $x0}] [expr {$y1 - $y0}] [expr {$x2 - $x0}] [expr {$y2 - $y0}]]
    }
  }
  dict set layout_pins [$term getName] [dict create signal [$term getSigType] \
    direction [$term getIoType] shapes [lsort $shapes]]
}

set placement {}
dict for {name pin} $layout_pins {
  if {![dict exists $abstract_pins $name]} {
    fail "pin $name of the layout ([shape_text [lindex [dict get $pin shapes] 0]]) is missing from the abstract"
    continue
  }
  set abstract [dict get $abstract_pins $name]
  foreach property {signal direction} {
    if {[dict get $abstract $property] ne [dict get $pin $property]} {
      fail "pin $name: $property [dict get $abstract $property] in the abstract, [dict get $pin $property] in the layout"
    }
  }
  set expected [dict get $pin shapes]
  set found [dict get $abstract shapes]
  if {$found ne $expected} {
    set first [lindex $found 0]
    set layout [lindex $expected 0]
    if {[lindex $first 0] ne [lindex $layout 0]} {
      fail "pin $name is on [lindex $first 0] in the abstract, [lindex $layout 0] in the layout"
    } elseif {[side $first] ne [side $layout]} {
      fail "pin $name is on the [side $first] side in the abstract, [side $layout] in the layout"
    } else {
      fail "pin $name moved: [shape_text $first] in the abstract, [shape_text $layout] in the layout"
    }
    continue
  }
  if {[dict get $pin signal] in {POWER GROUND}} continue
  set where [side [lindex $found 0]]
  if {$where eq ""} {
    fail "pin $name ([shape_text [lindex $found 0]]) does not reach the outline"
  }
  dict incr placement "$where [lindex $found 0 0]"
}
dict for {name pin} $abstract_pins {
  if {![dict exists $layout_pins $name]} {
    fail "pin $name of the abstract ([shape_text [lindex [dict get $pin shapes] 0]]) is not in the layout"
  }
}
set signal_count 0
set summary {}
foreach key [lsort [dict keys $placement]] {
  incr signal_count [dict get $placement $key]
  lappend summary "$key [dict get $placement $key]"
}
lappend notes "signal pins $signal_count as in the layout: [join $summary {, }]"

foreach net {VDD VSS} use {POWER GROUND} {
  if {![dict exists $abstract_pins $net] || [dict get $abstract_pins $net signal] ne $use} {
    fail "the abstract has no $use pin $net"
    continue
  }
  set shapes [dict get $abstract_pins $net shapes]
  set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
  if {$layers ne "M9"} {
    fail "$net is on $layers in the abstract, not on M9 only"
  }
  set straps [lsearch -all -inline -index 4 -integer $shapes $height]
  set straps [lsearch -all -inline -index 2 -integer $straps 0]
  set widths [lsort -unique -real [lmap shape $straps {um [expr {[lindex $shape 3] - [lindex $shape 1]}]}]]
  lappend notes "$net: [llength $shapes] shapes on $layers, [llength $straps] straps over the full height, [join $widths /] um wide"
}

# OBSTRUCTIONS
# Every wire of the layout must lie under an obstruction or a pin of the
# abstract on its own layer, so that the top cannot route into it.
set cover $obstructions
dict for {name pin} $abstract_pins {
  foreach shape [dict get $pin shapes] {
    dict lappend cover [lindex $shape 0] $shape
  }
}
proc covered {layer box} {
  if {![dict exists $::cover $layer]} {
    return 0
  }
  lassign $box x1 y1 x2 y2
  foreach shape [dict get $::cover $layer] {
    lassign $shape name a1 b1 a2 b2
    if {$x1 >= $a1 && $y1 >= $b1 && $x2 <= $a2 && $y2 <= $b2} {
      return 1
    }
  }
  return 0
}

set routed {}
set outside {}
proc wire_shape {kind layer x1 y1 x2 y2} {
  set box [list [expr {$x1 - $::x0}] [expr {$y1 - $::y0}] [expr {$x2 - $::x0}] [expr {$y2 - $::y0}]]
  dict incr ::routed "$kind $layer"
  if {![covered $layer $box]} {
    dict lappend ::outside $layer $box
  }
}
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} continue
      wire_shape signal [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      wire_shape supply [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}
if {[dict size $routed] == 0} {
  fail "the layout has no routed wire"
}
dict for {layer boxes} $outside {
  fail "[llength $boxes] wires on $layer lie outside the abstract's obstructions, such as\
    [shape_text [list $layer {*}[lindex $boxes 0]]]"
}
foreach kind {signal supply} {
  set layers {}
  foreach key [lsort [dict keys $routed]] {
    if {[lindex $key 0] eq $kind} {
      lappend layers [lindex $key 1]
    }
  }
  lappend notes "$kind wires on [join $layers { }]"
}
lappend notes "obstructions on [join [lsort [dict keys $obstructions]] { }]"

verdict
