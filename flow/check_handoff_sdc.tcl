# HAND-OFF VIEWS, ONE CORNER
# Only what the chip team gets: the netlist, its parasitics and the libraries.
set corner $::env(HANDOFF_CORNER)
switch $corner {
  ss      { set libraries [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
  tt      { set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
  ff      { set libraries [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
  default { error "unknown corner $corner" }
}
foreach library $libraries {
  read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design kaimai_txs

set sdc $::env(HANDOFF_CHECK_SDC)
set check "Hand-off SDC check ([file tail $sdc], $corner)"
set failures {}
set notes {}

proc fail {text} {
  lappend ::failures $text
}

proc verdict {} {
  set report [open $::env(HANDOFF_REPORT) w]
  foreach line $::notes {
    puts "$::check: $line"
    puts $report $line
  }
  foreach failure $::failures {
    puts "$::check: FAIL $failure"
    puts $report "FAIL $failure"
  }
  if {[llength $::failures] > 0} {
    puts $report "FAIL ([llength $::failures])"
    close $report
    error "$::check: FAIL ([llength $::failures])"
  }
  puts $report PASS
  close $report
  puts "$::check: PASS"
}

proc captured {script} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} result]
  set output [sta::redirect_string_end]
  return [list $status $result $output]
}

# PARASITICS
# Parasitics that do not fit the netlist would make the figures below wrong.
lassign [captured {read_spef $::env(HANDOFF_SPEF)}] spef_error message output
if {$spef_error} {
  error "cannot read $::env(HANDOFF_SPEF): $message"
}
foreach line [split $output \n] {
  if {[regexp {WARNING|ERROR} $line]} {
    fail "while reading the parasitics: [string trim $line]"
  }
}

# READING
# A top has neither the sign-off helper nor any other file of ours, so the
# constraints may load nothing and define no command. A selection that matches
# nothing, and any message of the timer while the file is read, fails.
set channel [open $sdc]
set text [read $channel]
close $channel
foreach line [split $text \n] {
  if {[regexp {^\s*(source|load|package)\M} $line]} {
    fail "the constraints load another file: [string trim $line]"
  }
}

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
# Ports held by case analysis are constant, so no path from them is timed.
set constants {}
rename set_case_analysis strict_set_case_analysis
proc set_case_analysis {value objects} {
  foreach object $objects {
    lappend ::constants [get_full_name $object]
  }
  strict_set_case_analysis $value $objects
}

set commands [info commands]
set namespaces [namespace children ::]
lassign [captured {read_sdc $sdc}] sdc_error message output

foreach command [concat $selections set_case_analysis] {
  rename $command {}
  rename strict_$command $command
}

if {$sdc_error} {
  fail "cannot read $sdc: $message"
}
foreach line [split $output \n] {
  if {[regexp {WARNING|ERROR} $line]} {
    fail "while reading: [string trim $line]"
  }
}
foreach command [info commands] {
  if {$command ni $commands} {
    fail "the constraints define the command $command"
  }
}
foreach space [namespace children ::] {
  if {$space ni $namespaces} {
    fail "the constraints define the namespace $space"
  }
}
if {$sdc_error} {
  verdict
}

set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {[llength $clocks] == 0} {
  fail "the constraints define no clock"
}
lappend notes "clocks [join $clocks {, }]"

# CLOCKS AND LOOPS
lassign [captured {check_setup -verbose -multiple_clock -loops -generated_clocks}] status clean output
if {$status || !$clean || [string trim $output] ne ""} {
  fail "check_setup finds loops or clock faults: [lindex [split [string trim $output] \n] 0]"
}

# The spare flops' clocks are tied low, so they are the only unclocked
# registers that may be listed, each on a tie net of its cluster.
lassign [captured {check_setup -verbose -no_clock}] status clean output
set unclocked_count 0
set unclocked_listed 0
foreach line [split $output \n] {
  regexp {There are (\d+) unclocked register} $line -> unclocked_count
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  incr unclocked_listed
  set pin [get_pins -quiet $name]
  set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : {}}]
  if {![string match spare_c*_flop_*/CLK $name] || [llength $net] != 1 ||
      ![string match spare_c*_tie_* [get_full_name $net]]} {
    fail "check_setup finds the register pin $name unclocked"
  }
}
if {$status || $unclocked_listed != $unclocked_count} {
  fail "check_setup -no_clock: $unclocked_listed of $unclocked_count unclocked pins read"
}
lappend notes "unclocked register pins: $unclocked_listed, all on spare flops"

# ENDPOINTS
# check_setup -unconstrained_endpoints also lists pins that only a bound from
# an unclocked port reaches (resets, scan enable, scan inputs), and inputs that
# reach no register. A pin fails here only if no path to it is timed at all,
# and inputs are judged with the ports below.
lassign [captured {check_setup -verbose -unconstrained_endpoints}] status clean listing
if {$status} {
  fail "check_setup -unconstrained_endpoints: $clean"
}
set listed 0
set untimed {}
foreach line [split $listing \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  incr listed
  set object [expr {[string first / $name] < 0 ? [get_ports -quiet $name] : [get_pins -quiet $name]}]
  if {[llength $object] == 0} {
    fail "check_setup lists $name, which the netlist does not have"
    continue
  }
  if {[string first / $name] < 0 && [get_property $object direction] eq "input"} continue
  set paths [find_timing_paths -to $object -group_path_count 1]
  if {[llength $paths] == 0 || [get_property [lindex $paths 0] slack] eq "INF"} {
    lappend untimed $name
  }
}
if {[llength $untimed] > 0} {
  fail "[llength $untimed] endpoints are not timed, such as [lrange $untimed 0 4]"
}
lappend notes "check_setup -unconstrained_endpoints lists $listed pins, [llength $untimed] of them untimed"

# PORTS
# A removed input budget leaves no endpoint untimed, so every port is held to a
# timed path of its own. A budget against a clock is timed for setup and hold,
# a bound from or to an unclocked port for setup only. Inputs that reach no
# register and outputs that no register drives are listed, not judged.
proc timed_path {direction port delay} {
  set paths [find_timing_paths $direction $port -path_delay $delay -group_path_count 1]
  if {[llength $paths] == 0} {
    return {}
  }
  set path [lindex $paths 0]
  if {[get_property $path slack] eq "INF"} {
    return {}
  }
  return $path
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set counts [dict create clocked 0 bounded 0 unread 0 constant 0 undriven 0]
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  if {$name in $constants} {
    dict incr counts constant
    continue
  }
  if {[get_property $port direction] eq "input"} {
    set direction -from
    set clock_property startpoint_clock
    if {[llength [get_fanout -from $port -endpoints_only -flat]] == 0} {
      dict incr counts unread
      continue
    }
  } else {
    set direction -to
    set clock_property endpoint_clock
    if {[llength [get_fanin -to $port -startpoints_only -flat]] == 0} {
      dict incr counts undriven
      continue
    }
  }
  set path [timed_path $direction $port max]
  if {$path eq ""} {
    fail "[get_property $port direction] $name has no timed path"
    continue
  }
  if {[get_property $path $clock_property] eq ""} {
    dict incr counts bounded
    continue
  }
  if {[timed_path $direction $port min] eq ""} {
    fail "[get_property $port direction] $name has no timed hold path"
    continue
  }
  dict incr counts clocked
}
lappend notes [format "ports: %d timed against a clock, %d bounded only, %d inputs unread, %d held by case analysis, %d outputs undriven" \
  [dict get $counts clocked] [dict get $counts bounded] [dict get $counts unread] \
  [dict get $counts constant] [dict get $counts undriven]]

# SLACK
# Figures only: the hand-off netlist and its parasitics, not sign-off's.
foreach delay {max min} label {setup hold} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    fail "no $label path is timed"
    continue
  }
  set path [lindex $paths 0]
  lappend notes [format "worst %s slack %.1f ps, %s to %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

verdict
