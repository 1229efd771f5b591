# CLOCK SINKS
# Register, lockup latch and macro clock pins, each with the clock port whose
# tree reaches it. Clock gates are no sinks.
source [file join [file dirname [info script]] scan_trace.tcl]

# A macro pin that its Liberty view marks as a clock.
proc macro_clock_pin {iterm} {
  set master [[$iterm getInst] getMaster]
  set key "[$master getName]/[[$iterm getMTerm] getName]"
  if {![info exists ::macro_clock_pin_cache($key)]} {
    set ports [get_lib_pins -quiet */$key]
    set ::macro_clock_pin_cache($key) [expr {[llength $ports] > 0 && [get_property [lindex $ports 0] is_clock]}]
  }
  return $::macro_clock_pin_cache($key)
}

# A register or a macro clock pin with no net stays in the list with no tree,
# so that the arrivals below fail on it.
proc clock_sink_pins {} {
  set sinks {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} continue
        set tree [expr {[$iterm getNet] eq "NULL" ? "" : [clock_source $iterm]}]
        if {$tree in {core_clk tx_clk pclk} || [macro_clock_pin $iterm]} {
          lappend sinks [list "[$inst getName]/[[$iterm getMTerm] getName]" $tree]
        }
      }
    } elseif {[regexp {^(SDFH|DFF|DLL|DHL)} [$master getName]] && ![string match spare_* [$inst getName]]} {
      set iterm [$inst findITerm CLK]
      if {$iterm eq "NULL"} {
        error "register [$inst getName] has no CLK pin"
      }
      set tree [expr {[$iterm getNet] eq "NULL" ? "" : [clock_source $iterm]}]
      lappend sinks [list "[$inst getName]/CLK" $tree]
    }
  }
  return $sinks
}

# Late arrival of the rising clock edge at each sink, in ps, as {pin tree arrival}.
# A sink without one is an error, or is named in the list given as second
# argument and left out.
proc clock_sink_arrivals {sinks {unclocked_var ""}} {
  set found {}
  set unclocked {}
  foreach sink $sinks {
    lassign $sink name tree
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {![string is double -strict $arrival] || [string tolower $arrival] in {nan -nan} || abs($arrival) >= 1e29} {
      lappend unclocked $name
      continue
    }
    lappend found [list $name $tree $arrival]
  }
  if {$unclocked_var ne ""} {
    upvar 1 $unclocked_var names
    set names $unclocked
  } elseif {[llength $unclocked] > 0} {
    error "[llength $unclocked] clock sinks have no clock arrival: [lrange $unclocked 0 9]"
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
