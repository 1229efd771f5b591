# SCAN TRACING
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Walks back from a clock pin through buffers, inverters and clock gates to the
# input port that drives it, and returns the port's name ("" if none).
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set next NULL
    if {[llength [[$inst getMaster] getMTerms]] <= 6} {
      foreach pin {CLK A} {
        set next [$inst findITerm $pin]
        if {$next ne "NULL"} break
      }
    }
    if {$next eq "NULL"} { return "" }
    set net [$next getNet]
  }
  return ""
}

# A flop whose data comes straight from a port or from a flop of another tree
# is a synchronizer's first stage (or a port register), so no chain ends on it.
proc first_stage {inst tree} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
    if {[llength [$net getBTerms]] > 0} { return 1 }
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return 0 }
    set source [$driver getInst]
    set name [[$source getMaster] getName]
    if {[string match SDFH* $name]} {
      return [expr {[clock_source [$source findITerm CLK]] ne $tree}]
    }
    if {![regexp {^(BUF|INV|HB)} $name]} { return 0 }
    set net [[$source findITerm A] getNet]
  }
  return 0
}


# CHAIN ENDS
# With scan_en low, each scan output shows its chain's last flop, which must be
# known once reset has run. A flop qualifies when its D cone reaches a reset
# synchronizer's output and holds no macro output and no flop that does not
# qualify itself. The egress FIFO entries and the gearbox data have no reset
# and are left out by name, and so are the reset synchronizers themselves.
proc data_cone {inst} {
  set pending [list [[$inst findITerm D] getNet]]
  set seen [dict create]
  set flops {}
  for {set index 0} {$index < [llength $pending]} {incr index} {
    if {$index >= 4000} { return {0 {}} }
    set net [lindex $pending $index]
    if {$net eq "NULL"} continue
    set driver [driver_of $net]
    if {$driver eq "NULL"} continue
    set source [$driver getInst]
    if {[dict exists $seen [$source getId]]} continue
    dict set seen [$source getId] 1
    set master [$source getMaster]
    if {[$master isBlock]} { return {0 {}} }
    if {[regexp {^(SDFH|DLL)} [$master getName]]} {
      lappend flops [$source getName]
      continue
    }
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend pending [$iterm getNet] }
    }
  }
  return [list 1 [lsort -unique $flops]]
}

# The flops that reset clears, as a dict of name and the flops of its cone.
proc chain_end_qualified {} {
  set reset_outputs {*_rst_sync.stage[23]*}
  set qualified [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set name [$inst getName]
    if {[string match {u_egress*.g_entry*.entry_data*} $name] || [string match u_gearbox* $name]} continue
    lassign [data_cone $inst] complete sources
    if {!$complete || [lsearch $sources $reset_outputs] < 0} continue
    dict set qualified $name $sources
  }
  set changed 1
  while {$changed} {
    set changed 0
    dict for {name sources} $qualified {
      foreach flop $sources {
        if {[string match $reset_outputs $flop] || [dict exists $qualified $flop]} continue
        dict unset qualified $name
        set changed 1
        break
      }
    }
  }
  return $qualified
}

# The flops that may end a chain, as a dict of name and tree: cleared by reset,
# no synchronizer stage, and no flop of another tree in the cone, since such a
# flop is a synchronizer's first stage.
proc chain_end_candidates {} {
  set block [ord::get_db_block]
  set qualified [chain_end_qualified]
  set candidates [dict create]
  dict for {name sources} $qualified {
    set inst [$block findInst $name]
    set tree [clock_source [$inst findITerm CLK]]
    if {[string match *_rst_sync.* $name] || [first_stage $inst $tree]} continue
    set crossing 0
    foreach flop $sources {
      set source [$block findInst $flop]
      if {$source ne "NULL" && [string match SDFH* [[$source getMaster] getName]] &&
          [clock_source [$source findITerm CLK]] ne $tree} { set crossing 1 }
    }
    if {!$crossing} { dict set candidates $name $tree }
  }
  return $candidates
}
