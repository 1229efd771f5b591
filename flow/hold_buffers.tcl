# HOLD CELLS IN THE DATABASE
# Shared by the hold-buffer account and the study of the buffer count.
source [file join [file dirname [info script]] clock_sinks.tcl]

set hold_classes {scan_same_tree scan_cross_tree macro_pin functional functional_cross_tree}
set hold_passes {func shift eco_func eco_shift untagged}

proc hold_cell_master {master} {
  return [regexp {^HB[1-4]xp67_ASAP7_75t_} [$master getName]]
}

proc hold_is_buffer {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc hold_property {inst name} {
  set property [odb::dbStringProperty_find $inst $name]
  return [expr {$property eq "NULL" ? "" : [$property getValue]}]
}

proc hold_area {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Every cell that a hold pass inserted or sized, as {inst pass}. A cell counts
# when it carries a hold property, has a hold cell master or has a name that a
# hold pass gives (hold_<cause>_ from the tag, hold<N> from the repair itself,
# eco_ from the ECO). Without hold_cause its pass is untagged.
proc hold_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set cause [hold_property $inst hold_cause]
    set mode [hold_property $inst hold_mode]
    set stage [hold_property $inst hold_stage]
    if {$cause eq "" && $mode eq "" && $stage eq "" && ![hold_cell_master [$inst getMaster]] &&
        ![regexp {^(hold_|hold[0-9]|eco_)} [$inst getName]]} continue
    if {$cause eq ""} {
      set pass untagged
    } else {
      if {$mode eq ""} { set mode func }
      set pass [expr {$stage eq "eco" ? "eco_$mode" : $mode}]
    }
    lappend cells [list $inst $pass]
  }
  return $cells
}

proc hold_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
    if {[string match spare_* [$inst getName]]} continue
    set area [expr {$area + [hold_area $inst]}]
  }
  return $area
}

# Pins beyond a cell, through further buffers and inverters, as {inst pin} or {port name}.
proc hold_loads {inst} {
  set loads {}
  set pending [list $inst]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    foreach output [$current getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      set net [$output getNet]
      foreach bterm [$net getBTerms] {
        lappend loads [list port [$bterm getName]]
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {[hold_is_buffer $load]} {
          lappend pending $load
        } else {
          lappend loads [list $load [[$iterm getMTerm] getName]]
        }
      }
    }
  }
  return $loads
}

# Clock tree of a register or macro ("" if it has none).
proc hold_register_tree {inst} {
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL"} {
    return [clock_source $clock]
  }
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[macro_clock_pin $iterm] && [$iterm getNet] ne "NULL"} {
        return [clock_source $iterm]
      }
    }
  }
  return ""
}

# Trees that launch into a cell: the register behind its input through buffers
# and inverters, or else every start point of its fan-in. An input port counts
# as the tree of whatever captures, because the port budgets count from the
# mean arrival of that clock.
proc hold_launch_trees {inst} {
  set net [[$inst findITerm A] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return port }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set source [$driver getInst]
    if {![hold_is_buffer $source]} {
      if {[$source findITerm CLK] ne "NULL" || [[$source getMaster] isBlock]} {
        return [hold_register_tree $source]
      }
      break
    }
    set net [[$source findITerm A] getNet]
  }
  set trees {}
  foreach start [get_fanin -to [get_pins [$inst getName]/A] -startpoints_only -flat] {
    set name [get_full_name $start]
    if {[string first / $name] < 0} {
      lappend trees port
      continue
    }
    set iterm [sta::sta_to_db_pin $start]
    lappend trees [hold_register_tree [$iterm getInst]]
  }
  return [lsort -unique $trees]
}

# A macro read port behind a cell's input, through buffers and inverters or
# among the start points of its fan-in.
proc hold_macro_launch {inst} {
  foreach start [get_fanin -to [get_pins [$inst getName]/A] -startpoints_only -flat] {
    set name [get_full_name $start]
    if {[string first / $name] < 0} continue
    if {[[[[sta::sta_to_db_pin $start] getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

# Class of one load pin, given the trees that launch into the cell.
proc hold_load_class {load pin launch} {
  if {$load eq "port"} {
    return functional
  }
  set master [$load getMaster]
  if {[$master isBlock]} {
    return macro_pin
  }
  set name [$master getName]
  set scan [expr {([string match SDFH* $name] && $pin eq "SI") ||
                  ([string match DLL* $name] && $pin eq "D" && [string match scan_lockup_* [$load getName]])}]
  set capture [hold_register_tree $load]
  set cross 0
  foreach tree $launch {
    if {$tree ne "port" && $capture ne "" && $tree ne $capture} { set cross 1 }
  }
  if {$scan} {
    return [expr {$cross ? "scan_cross_tree" : "scan_same_tree"}]
  }
  return [expr {$cross ? "functional_cross_tree" : "functional"}]
}

# Load pins of a cell grouped by class, as a dict class -> {pin ...}.
proc hold_load_classes {inst} {
  set launch [hold_launch_trees $inst]
  set groups [dict create]
  foreach entry [hold_loads $inst] {
    lassign $entry load pin
    set name [expr {$load eq "port" ? $pin : "[$load getName]/$pin"}]
    dict lappend groups [hold_load_class $load $pin $launch] $name
  }
  return $groups
}
