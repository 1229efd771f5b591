# PORT BUFFER CHECK
# Reads a database and checks the rule of the placement's port buffers: every
# signal port but the clocks meets one buffer (a BUF cell, or an HB delay cell
# where hold repair sized it up), an input's net reaching only the
# buffer's input and an output's net driven only by its output; the buffer is
# placed within reach of its pin; and the pin net is dont_touch. Writes each
# port, its buffer and their distance to PORTS_LIST.
set ::env(STAGE_DB) $::env(PORTS_DB)
source [file join [file dirname [info script]] read_views.tcl]
read_sdc $::env(SDC_FILE)
if {[info exists ::env(PORTS_CASE)] && $::env(PORTS_CASE) ne ""} {
  source $::env(PORTS_CASE)
}

# A pin wire of 10 um on the pin layers is about 2 fF, which the model check's
# allowance on an input covers.
set reach 10.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}
proc fail {text} {
  lappend ::failures $text
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
if {[llength $clock_ports] == 0} {
  fail "no clock ports read from the constraints"
}

set rows {}
set checked 0
set farthest 0.0
set farthest_port none
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set port [$bterm getName]
  if {$port in $clock_ports} continue
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} continue
  incr checked
  if {[llength [$net getBTerms]] != 1} {
    fail "port $port: its net joins [llength [$net getBTerms]] ports"
    continue
  }
  set direction [$bterm getIoType]
  set side [expr {$direction eq "INPUT" ? "A" : "Y"}]
  if {[llength $iterms] != 1} {
    fail "port $port: its net meets [llength $iterms] cell pins, not one buffer"
    continue
  }
  set iterm [lindex $iterms 0]
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF|HB)} $master] || [[$iterm getMTerm] getName] ne $side} {
    fail "port $port: its net meets [$inst getName]/[[$iterm getMTerm] getName] ($master), not a buffer's $side"
    continue
  }
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} {
    fail "port $port: buffer [$inst getName] is not placed"
    continue
  }
  set pin [$bterm getBBox]
  set box [$inst getBBox]
  set distance [expr {(abs([$pin xCenter] - [$box xCenter]) + abs([$pin yCenter] - [$box yCenter])) / double($dbu)}]
  if {$distance > $farthest} {
    set farthest $distance
    set farthest_port $port
  }
  if {$distance > $reach} {
    fail [format "port %s: buffer %s is %.1f um from its pin, over %.1f um" $port [$inst getName] $distance $reach]
  }
  if {![$net isDoNotTouch]} {
    fail "port $port: its net [$net getName] is not dont_touch"
  }
  lappend rows [format "%s %s %s %s %.2f" $port [string tolower $direction] [$inst getName] $master $distance]
}
if {$checked == 0} {
  fail "no ports checked"
}

set channel [open $::env(PORTS_LIST) w]
puts $channel "# port direction buffer master distance_um, from [file tail $::env(PORTS_DB)]"
puts $channel [join $rows \n]
close $channel

foreach failure $failures {
  puts "Port check: FAIL $failure"
}
puts [format "Port check: %d ports, buffers within %.1f um of their pins (farthest %s)" \
  $checked $farthest $farthest_port]
if {[llength $failures] > 0} {
  error "Port check: [llength $failures] failures"
}
puts "Port check: PASS"
