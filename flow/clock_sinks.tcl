# CLOCK SINKS
# Register, lockup latch and macro clock pins, each with the clock port whose
# tree reaches it. Clock gates are no sinks.
source [file join [file dirname [info script]] scan_trace.tcl]

proc clock_sink_pins {} {
  set sinks {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [$iterm isOutputSignal]} continue
        set tree [clock_source $iterm]
        if {$tree in {core_clk tx_clk pclk}} {
          lappend sinks [list "[$inst getName]/[[$iterm getMTerm] getName]" $tree]
        }
      }
    } elseif {[regexp {^(SDFH|DFF|DLL|DHL)} [$master getName]]} {
      set iterm [$inst findITerm CLK]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      lappend sinks [list "[$inst getName]/CLK" [clock_source $iterm]]
    }
  }
  return $sinks
}

# Late arrival of the rising clock edge at each sink, in ps, as {pin tree arrival}.
proc clock_sink_arrivals {sinks} {
  set found {}
  foreach sink $sinks {
    lassign $sink name tree
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {![string is double -strict $arrival]} continue
    lappend found [list $name $tree $arrival]
  }
  return $found
}

proc clock_tree_figures {arrivals tree} {
  set values {}
  foreach entry $arrivals {
    if {$tree eq "shift_clk" || [lindex $entry 1] eq $tree} {
      lappend values [lindex $entry 2]
    }
  }
  if {[llength $values] == 0} {
    return {}
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [dict create sinks [llength $values] insertion $high earliest $low mean $mean skew [expr {$high - $low}]]
}
