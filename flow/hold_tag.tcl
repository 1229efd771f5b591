# HOLD BUFFER CAUSES
# Used around each hold repair after the clock tree:
#   hold_tag_mark
#   repair_timing -hold ...
#   hold_tag_record [hold_tag_new] $report_file
# Each new buffer keeps a property hold_cause (cross_tree, macro_pin or
# same_domain) and a name prefix of the same, so the account can be read from
# the database or from a netlist.
source [file join [file dirname [info script]] scan_trace.tcl]

proc hold_tag_mark {} {
  set ::hold_tag_before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::hold_tag_before [$inst getName] [[$inst getMaster] getName]
  }
}

proc hold_tag_new {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $::hold_tag_before [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Cells that were there before and that the pass sized to a hold cell.
proc hold_tag_resized {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $::hold_tag_before $name]} continue
    set master [[$inst getMaster] getName]
    if {[string match HB* $master] && $master ne [dict get $::hold_tag_before $name]} {
      lappend found $inst
    }
  }
  return $found
}

# Resized cells keep their names, since some of them are the port buffers.
proc hold_tag_sized {insts mode} {
  foreach inst $insts {
    if {[odb::dbStringProperty_find $inst hold_cause] ne "NULL"} continue
    odb::dbStringProperty_create $inst hold_cause [hold_tag_cause $inst]
    odb::dbStringProperty_create $inst hold_mode $mode
    odb::dbStringProperty_create $inst hold_stage resized
  }
}

proc hold_tag_is_buffer {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

# Sinks beyond a buffer, through any further buffers: {inst pin} or {port name}.
proc hold_tag_sinks {inst} {
  set sinks {}
  set pending [list $inst]
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach output [$current getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      set net [$output getNet]
      foreach bterm [$net getBTerms] {
        lappend sinks [list port [$bterm getName]]
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {[hold_tag_is_buffer $load]} {
          lappend pending $load
        } else {
          lappend sinks [list $load [[$iterm getMTerm] getName]]
        }
      }
    }
  }
  return $sinks
}

# Clock ports of the registers that launch into the buffer.
proc hold_tag_launch_trees {inst} {
  set trees {}
  foreach start [get_fanin -to [get_pins [$inst getName]/A] -startpoints_only -flat] {
    if {[catch {sta::sta_to_db_pin $start} iterm] || $iterm eq "NULL" || $iterm eq ""} continue
    set clock_pin [[$iterm getInst] findITerm CLK]
    if {$clock_pin ne "NULL"} {
      lappend trees [clock_source $clock_pin]
    }
  }
  return [lsort -unique $trees]
}

proc hold_tag_cause {inst} {
  set capture_trees {}
  foreach sink [hold_tag_sinks $inst] {
    lassign $sink load pin
    if {$load eq "port"} continue
    if {[[$load getMaster] isBlock]} {
      return macro_pin
    }
    set clock_pin [$load findITerm CLK]
    if {$clock_pin ne "NULL"} {
      lappend capture_trees [clock_source $clock_pin]
    }
  }
  set trees [lsort -unique [concat $capture_trees [hold_tag_launch_trees $inst]]]
  if {[llength $trees] > 1} {
    return cross_tree
  }
  return same_domain
}

proc hold_tag_record {insts report_file {dry_run 0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set counts [dict create cross_tree 0 macro_pin 0 same_domain 0]
  set areas [dict create cross_tree 0.0 macro_pin 0.0 same_domain 0.0]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }

  set channel [open $report_file w]
  foreach inst $insts {
    if {![hold_tag_is_buffer $inst]} continue
    set cause [hold_tag_cause $inst]
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict incr counts $cause
    dict set areas $cause [expr {[dict get $areas $cause] + $area}]
    puts $channel "$cause [$inst getName] [$master getName]"
    if {!$dry_run} {
      odb::dbStringProperty_create $inst hold_cause $cause
      $inst rename "hold_${cause}_[$inst getName]"
    }
  }

  set total 0.0
  puts $channel ""
  puts $channel [format "%-12s %8s %10s %8s" cause buffers area_um2 share]
  foreach cause {cross_tree macro_pin same_domain} {
    set area [dict get $areas $cause]
    set total [expr {$total + $area}]
    puts $channel [format "%-12s %8d %10.2f %7.2f%%" $cause [dict get $counts $cause] $area \
      [expr {100.0 * $area / $cell_area}]]
  }
  puts $channel [format "%-12s %8s %10.2f %7.2f%% of %.1f um2 of cells, budget 8%%" total "" $total \
    [expr {100.0 * $total / $cell_area}] $cell_area]
  close $channel
  return $counts
}

# DRY RUN
# Run alone on a saved stage, it takes every buffer of that stage as new and
# writes the report without touching the database.
if {[info exists ::env(HOLD_TAG_DRY_RUN)]} {
  source [file join [file dirname [info script]] read_views.tcl]
  read_sdc $::env(RESULTS_DIR)/3_place.sdc
  set buffers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[hold_tag_is_buffer $inst]} { lappend buffers $inst }
  }
  set counts [hold_tag_record $buffers $::env(REPORTS_DIR)/hold_tag_dry_run.rpt 1]
  puts "Hold tag dry run: [llength $buffers] buffers, $counts"
}
