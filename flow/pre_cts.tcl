# CLOCK WIRES
# The platform prices clock wires at about M1's resistance, but the trees are
# routed from M4 up, so they would be built for a delay they never see.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# Left on core_clk, the macros would get a tree of their own, clocked well before
# the registers. Their clock pins are taken off here and joined to the register
# tree after it is built.
source [file join [file dirname [info script]] scan_trace.tcl]
set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm isOutputSignal]} continue
    set tree [clock_source $iterm]
    if {$tree ni {core_clk tx_clk pclk}} continue
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] $tree]
    $iterm disconnect
  }
}
puts "Macro clock pins taken off the tree: [llength $::macro_clock_pins]"
