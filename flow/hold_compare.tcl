source [file join [file dirname [info script]] measure_views.tcl]

# ENDPOINTS OF THIS MODE AND CORNER
# A list line reads "mode corner check endpoint slack", with the corner named
# as sign-off names it and the slack in ps.
set corner_name [dict get {slow SS typical TT fast FF} $corner]
set listing $::env(HOLD_COMPARE_LIST)
set channel [open $listing]
set text [read $channel]
close $channel

set entries {}
foreach line [split $text \n] {
  if {[regexp {^\s*(#|$)} $line]} continue
  if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> line_mode line_corner check endpoint signoff]
      || ![string is double -strict $signoff]} {
    error "Hold compare: FAIL cannot read the line \"$line\" of $listing"
  }
  if {$line_mode eq $mode && $line_corner eq $corner_name} {
    lappend entries $endpoint $signoff
  }
}
if {[llength $entries] == 0} {
  error "Hold compare: FAIL $listing has no endpoint of $mode at $corner_name"
}

# MIN SLACK AT EACH ENDPOINT
# The name is matched whole, because a pattern with a bus index could also
# match other pins.
foreach {endpoint signoff} $entries {
  if {[string first / $endpoint] < 0} {
    set candidates [get_ports -quiet $endpoint]
  } else {
    set candidates [get_pins -quiet $endpoint]
  }
  set objects [lmap object $candidates {
    if {[get_full_name $object] ne $endpoint} continue
    set object
  }]
  if {[llength $objects] != 1} {
    error "Hold compare: FAIL no pin or port named $endpoint"
  }

  set own ""
  foreach path [find_timing_paths -path_delay min -to $objects -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {[string is double -strict $slack] && abs($slack) < 1e29 && ($own eq "" || $slack < $own)} {
      set own $slack
    }
  }
  if {$own eq ""} {
    error "Hold compare: FAIL no hold path is timed to $endpoint in $mode at $corner_name"
  }
  puts [format "Hold compare: %s %s %s signoff=%.3f own=%.3f diff=%.3f" \
    $mode $corner_name $endpoint $signoff $own [expr {$own - $signoff}]]
}
