# PIN PLACES OF RELEASE 1.3
# Both speed grades keep the footprint of release 1.3, so every signal pin is
# placed where the 1.3 abstract has it, on the same layer and with the same
# size, and the pin placer finds nothing left to place. In 1.3 the placer chose
# those places inside a region for each interface: the fabric on the west edge,
# one slab per sublink on the east edge, APB and the clock spine on the north
# edge and the receive return and scan on the south edge.
set reference [file normalize [file join [file dirname [info script]] .. views 1.3 kaimai_txs.lef]]
set channel [open $reference]
set pin ""
set layer ""
set placed {}
foreach line [split [read $channel] \n] {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    PIN   { set pin [lindex $words 1] }
    LAYER { set layer [lindex $words 1] }
    USE   { if {[lindex $words 1] in {POWER GROUND}} { set pin "" } }
    RECT {
      if {$pin eq ""} continue
      lassign [lrange $words 1 4] x0 y0 x1 y1
      place_pin -pin_name $pin -layer $layer \
        -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
        -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
      lappend placed $pin
      set pin ""
    }
  }
}
close $channel

# Every signal port of the netlist must have had its place.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $placed} {
    error "Pins: [$bterm getName] has no place in $reference"
  }
}
puts "Pins: [llength $placed] placed as in $reference"
