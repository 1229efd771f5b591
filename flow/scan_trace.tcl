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

