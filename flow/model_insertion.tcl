# INSERTION A CLOCK PIN
# Earliest and latest rising arrival at the register clock pins of each clock, as
# the timer reports them, keyed by the clock's source port.
proc clock_pin_insertion {options} {
  sta::redirect_string_begin
  report_clock_latency {*}$options -digits 3
  set text [sta::redirect_string_end]
  set latency {}
  set clock ""
  set edge ""
  foreach line [split $text \n] {
    if {[regexp {^Clock (\S+)} $line -> clock]} {
      set edge ""
    } elseif {[regexp {^(rise|fall) -> } $line -> edge]} {
    } elseif {$edge eq "rise" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency$} $line -> early late]} {
      set sources [get_property [get_clocks $clock] sources]
      if {[llength $sources] != 1} {
        error "clock $clock has [llength $sources] source pins"
      }
      dict set latency [get_full_name [lindex $sources 0]] [list $early $late]
    }
  }
  if {[dict size $latency] == 0} {
    error "no clock latency in the report"
  }
  return $latency
}
