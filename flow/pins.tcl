# PIN PLACES
# Every signal pin is placed where the reference abstract of the layout's
# settings has it, on the same layer and with the same size, and the pin
# placer finds nothing left to place. The standard block keeps the places of
# release 1.3, which the pin placer chose inside a region for each interface:
# the fabric on the west edge, one slab per sublink on the east edge, APB and
# the clock spine on the north edge and the receive return and scan on the
# south edge. A layout of another width moves its east pins with the east
# edge, and the settings may shift north and south pins along their edge by
# pattern (LAYOUT_PIN_MOVES: edge, pattern, shift in um; the first match of
# the edge applies), which keeps their order where a whole run of pins moves.
set reference [file normalize [file join [file dirname [info script]] .. $::env(LAYOUT_PIN_REFERENCE)]]
set moves $::env(LAYOUT_PIN_MOVES)
if {[llength $moves] % 3 != 0} {
  error "Pins: LAYOUT_PIN_MOVES must be triples of edge, pattern and shift, not '$moves'"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] dx]) / $dbu}]

set channel [open $reference]
set lines [split [read $channel] \n]
close $channel
set reference_width ""
foreach line $lines {
  if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> reference_width]} break
}
if {$reference_width eq ""} {
  error "Pins: no SIZE in $reference"
}

proc pin_edge {x0 y0 x1 y1 width} {
  if {$x0 <= 0.0} { return west }
  if {$x1 >= $width} { return east }
  if {$y0 <= 0.0} { return south }
  return north
}

set pin ""
set layer ""
set placed {}
set moved 0
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    PIN   { set pin [lindex $words 1] }
    LAYER { set layer [lindex $words 1] }
    USE   { if {[lindex $words 1] in {POWER GROUND}} { set pin "" } }
    RECT {
      if {$pin eq ""} continue
      lassign [lrange $words 1 4] x0 y0 x1 y1
      set edge [pin_edge $x0 $y0 $x1 $y1 $reference_width]
      set shift 0.0
      if {$edge eq "east"} {
        set shift [expr {$die_width - $reference_width}]
      }
      foreach {move_edge pattern move_shift} $moves {
        if {$move_edge eq $edge && [string match $pattern $pin]} {
          set shift [expr {$shift + $move_shift}]
          break
        }
      }
      if {$shift != 0.0} { incr moved }
      place_pin -pin_name $pin -layer $layer \
        -location [list [expr {($x0 + $x1) / 2.0 + $shift}] [expr {($y0 + $y1) / 2.0}]] \
        -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
      lappend placed $pin
      set pin ""
    }
  }
}

# Every signal port of the netlist must have had its place.
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $placed} {
    error "Pins: [$bterm getName] has no place in $reference"
  }
}
puts "Pins: [llength $placed] placed as in $reference, $moved of them moved along their edge"
