# VIA PAIRS ON ONE PIN
# The router at times passes a net through a cell's input pin: it lands two
# VIA12 on the pin's M1, one above the other, and adds M1 patches at one of
# them, which widen the M1 beside the cell's own V0 and break the deck's V0
# width rule (V0.M1.AUX.3). Seen on XOR2x2 pins, in the design's logic and on
# spare XOR2s with both inputs on one net (run record 2026-12-23-vias1).
#
# via_pairs DEF reads the NETS section of a DEF and returns a dict with the
# number of nets read and, under pairs, one {net x y} (database units, the lower
# via) for each pair of VIA12 of one net at the same x, at most 72 units apart,
# with an M1 patch at either via.
proc via_pairs {def_path} {
  set channel [open $def_path]
  set in_nets 0
  set seen_nets 0
  set nets 0
  set pairs {}
  set net ""
  set vias {}
  set patches {}
  set judge {
    foreach via $vias {
      lassign $via x y
      foreach other $vias {
        lassign $other ox oy
        if {$ox != $x || $oy <= $y || $oy - $y > 72} continue
        if {[lsearch -exact $patches $via] >= 0 || [lsearch -exact $patches $other] >= 0} {
          lappend pairs [list $net $x $y]
        }
      }
    }
  }
  while {[gets $channel line] >= 0} {
    if {!$in_nets} {
      if {[regexp {^NETS\s+\d+\s*;} $line]} { set in_nets 1; set seen_nets 1 }
      continue
    }
    if {[regexp {^END NETS} $line]} { eval $judge; break }
    if {[regexp {^\s*-\s+(\S+)} $line -> name]} {
      eval $judge
      set net $name
      set vias {}
      set patches {}
      incr nets
    }
    foreach {- x y} [regexp -all -inline {M1 \( (-?\d+) (-?\d+) \) VIA12} $line] {
      lappend vias [list $x $y]
    }
    foreach {- x y} [regexp -all -inline {M1 \( (-?\d+) (-?\d+) \) RECT} $line] {
      lappend patches [list $x $y]
    }
  }
  close $channel
  if {!$seen_nets} { error "via pairs: $def_path has no NETS section" }
  return [dict create nets $nets pairs [lsort -unique $pairs]]
}
