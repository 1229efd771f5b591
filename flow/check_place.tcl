source [file join [file dirname [info script]] read_views.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# CONSTRAINTS
# A selection that matches nothing stops the read, so a renamed port or
# register cannot drop its constraint quietly.
set selections {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach command $selections {
  rename $command strict_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [strict_COMMAND {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      error "COMMAND $args matches nothing"
    }
    return $found
  }]
}
set sdc_error [catch {read_sdc $::env(SDC_FILE)} message]
foreach command $selections {
  rename $command {}
  rename strict_$command $command
}
if {$sdc_error} {
  lappend failures "constraints: $message"
}

if {![check_setup -verbose -multiple_clock -loops -generated_clocks]} {
  lappend failures "constraints: check_setup found loops or clocks that are defined more than once"
}

# The spare flops' clocks are tied low, so they are the only unclocked
# registers that may be listed, and each of them must be on a tie net of its
# cluster.
set clock_file $::env(REPORTS_DIR)/3_unclocked.txt
check_setup -verbose -no_clock > $clock_file
set channel [open $clock_file]
set unclocked_count 0
set unclocked_listed 0
foreach line [split [read $channel] \n] {
  regexp {There are (\d+) unclocked register} $line -> unclocked_count
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  incr unclocked_listed
  set inst [$block findInst [file dirname $name]]
  set net [expr {$inst eq "NULL" ? "NULL" : [[$inst findITerm [file tail $name]] getNet]}]
  if {![string match spare_c*_flop_* [file dirname $name]] || $net eq "NULL" ||
      ![string match spare_c*_tie_* [$net getName]]} {
    lappend failures "constraints: register pin $name has no clock"
  }
}
close $channel
if {$unclocked_listed != $unclocked_count} {
  lappend failures "constraints: $unclocked_listed of $unclocked_count unclocked pins read from $clock_file"
}

# check_setup also counts pins that only a set_max_delay from an unclocked port
# bounds (resets, scan enable, scan inputs). A pin fails here only if no path
# to it is timed at all.
set endpoint_file $::env(REPORTS_DIR)/3_unconstrained.txt
check_setup -verbose -unconstrained_endpoints > $endpoint_file
# The listing gives its count on the first line, and every name must be read.
set channel [open $endpoint_file]
set untimed {}
set listed 0
set count 0
foreach line [split [read $channel] \n] {
  regexp {There are (\d+) unconstrained endpoints} $line -> count
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  incr listed
  set object [expr {[string first / $name] < 0 ? [get_ports -quiet $name] : [get_pins -quiet $name]}]
  if {[llength $object] == 0} {
    lappend failures "constraints: unconstrained endpoint $name is not found in the design"
    continue
  }
  set paths [find_timing_paths -to $object -corner slow -group_path_count 1]
  if {[llength $paths] == 0 || [get_property [lindex $paths 0] slack] eq "INF"} {
    lappend untimed $name
  }
}
close $channel
if {$listed != $count} {
  lappend failures "constraints: $listed of $count unconstrained endpoints read from $endpoint_file"
}
if {[llength $untimed] > 0} {
  lappend failures "constraints: [llength $untimed] endpoints are not timed, such as [lindex $untimed 0]"
}

# PLACEMENT
if {[catch {check_placement -verbose} violations]} {
  lappend failures "placement: $violations"
} elseif {[string is integer -strict $violations] && $violations > 0} {
  lappend failures "placement: $violations cells placed illegally"
} elseif {$violations ne "" && ![string is integer -strict $violations]} {
  lappend failures "placement: check_placement answered \"$violations\", which reads as no count"
}

# MACROS
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name: status [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name: outside the core"
  }
  if {([$box xMin] - [$core xMin]) % [$site getWidth] != 0 ||
      ([$box yMin] - [$core yMin]) % [$site getHeight] != 0} {
    lappend failures "macro $name: off the placement grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$unconnected == 0} {
        lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr unconnected
    }
  }
}
if {$unconnected > 1} {
  lappend failures "supply: $unconnected supply pins in all are unconnected"
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
    lappend failures "supply: $net_name has no block pins"
    continue
  }
  if {[catch {check_power_grid -net $net_name} message]} {
    lappend failures "supply: $net_name grid: $message"
  }
}

# VERDICT
set report [open $::env(REPORTS_DIR)/3_checks.rpt w]
foreach failure $failures {
  puts $report "FAIL $failure"
}
puts $report "[llength $failures] placement checks failed"
close $report
if {[llength $failures] > 0} {
  puts [join $failures \n]
  error "[llength $failures] placement checks failed"
}
puts "Placement checks: all passed"
