proc register_master {inst} {
  return [expr {[regexp {^(SDF|DFF|DLL|DHL)} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]}]
}

proc clock_pin_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[register_master [$iterm getInst]] && [[$iterm getMTerm] getName] eq "CLK"} { lappend loads [$iterm getInst] }
  }
  return $loads
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

# Cells by class, and each clock leaf with the span of its registers, in um.
proc read_layout {file} {
  ord::clear
  read_db $file
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set cells {}
  set spans {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set classes all
    if {[register_master $inst]} { lappend classes registers }
    if {[string match spare_* [$inst getName]]} { lappend classes spares }
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} continue
        lappend classes clock_buffers
        set loads [clock_pin_loads [$iterm getNet]]
        if {[llength $loads] > 0} {
          lappend classes leaf_buffers
          lassign [center $inst] x y
          set span 0.0
          foreach load $loads {
            lassign [center $load] load_x load_y
            set span [expr {max($span, (abs($load_x - $x) + abs($load_y - $y)) / $dbu)}]
          }
          dict set spans [$inst getName] [list $span [llength $loads] [[$iterm getNet] getName]]
        }
      }
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} { lappend nets [[$iterm getNet] getName] }
    }
    lassign [$inst getLocation] x y
    dict set cells [$inst getName] [list [expr {$x / $dbu}] [expr {$y / $dbu}] $classes [lsort $nets]]
  }
  set ports {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} continue
    set inst [[lindex [$net getITerms] 0] getInst]
    set pin [$bterm getBBox]
    lassign [center $inst] x y
    dict set ports [$inst getName] [expr {(abs($x - [$pin xCenter]) + abs($y - [$pin yCenter])) / $dbu}]
  }
  return [list $cells $spans $ports]
}

proc figures {values} {
  set count [llength $values]
  if {$count == 0} { return [list 0 0.0 0.0 0.0] }
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$sorted] / double($count)}]
  set p95 [lindex $sorted [expr {int(ceil(0.95 * $count)) - 1}]]
  return [list $count $mean $p95 [lindex $sorted end]]
}

proc report_figures {title values} {
  lassign [figures $values] count mean p95 most
  set moved [llength [lsearch -all -real -not -exact $values 0.0]]
  puts [format "Moves: %-14s %6d %6d %8.2f %8.2f %8.2f" $title $count $moved $mean $p95 $most]
}

# BEFORE AND AFTER
lassign [read_layout $::env(MOVES_BEFORE)] before before_spans before_ports
lassign [read_layout $::env(MOVES_AFTER)] after after_spans after_ports
set top [expr {[info exists ::env(MOVES_TOP)] ? $::env(MOVES_TOP) : 10}]
puts "Moves: $::env(MOVES_BEFORE) to $::env(MOVES_AFTER)"

# DISPLACEMENT BY CLASS
# Classes come from the later database. Repair gives the names of removed
# cells to new ones (rebuffer<N>), so a cell whose nets changed is taken as
# a new cell. Across scan restitching that would leave out every register,
# so both databases must lie after it.
set classes {all registers spares clock_buffers leaf_buffers}
foreach class $classes { set moves($class) {} }
set added 0
set renamed 0
dict for {name place} $after {
  if {![dict exists $before $name]} { incr added; continue }
  lassign [dict get $before $name] x0 y0 - nets0
  lassign $place x1 y1 kinds nets1
  if {$nets0 ne $nets1} { incr renamed; continue }
  set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  foreach class $kinds { lappend moves($class) [list $name $distance] }
}
puts [format "Moves: %-14s %6s %6s %8s %8s %8s" class cells moved mean p95 max]
foreach class $classes {
  report_figures $class [lmap entry $moves($class) {lindex $entry 1}]
}
puts "Moves: $added cells only after, [expr {[dict size $before] - [dict size $after] + $added}] only before, $renamed names given to new cells"

foreach class {all registers leaf_buffers} {
  foreach entry [lrange [lsort -real -decreasing -index 1 $moves($class)] 0 [expr {$top - 1}]] {
    lassign $entry name distance
    lassign [dict get $before $name] x0 y0
    lassign [dict get $after $name] x1 y1
    puts [format "Moves: largest %-12s %7.2f um  (%7.2f, %7.2f) to (%7.2f, %7.2f)  %s" \
      $class $distance $x0 $y0 $x1 $y1 $name]
  }
}

# LEAF SPANS
# The farthest register of each leaf from its buffer.
foreach {title spans} [list before $before_spans after $after_spans] {
  set values [lmap {name entry} $spans {lindex $entry 0}]
  lassign [figures $values] count mean p95 most
  puts [format "Leaf spans: %-6s %4d leaves, mean %.2f um, p95 %.2f um, max %.2f um" $title $count $mean $p95 $most]
}
set grown {}
dict for {name entry} $after_spans {
  if {![dict exists $before_spans $name]} continue
  lappend grown [list $name [lindex [dict get $before_spans $name] 0] [lindex $entry 0] [lindex $entry 2]]
}
foreach entry [lrange [lsort -real -decreasing -index 2 $grown] 0 [expr {$top - 1}]] {
  lassign $entry name span0 span1 net
  puts [format "Leaf spans: widest %-24s %6.2f um to %6.2f um  %s" $name $span0 $span1 $net]
}

# PORT CELLS
foreach {title ports} [list before $before_ports after $after_ports] {
  set values [dict values $ports]
  set far 0
  foreach value $values { if {$value > 10.0} { incr far } }
  lassign [figures $values] count mean p95 most
  puts [format "Port cells: %-6s %4d cells, %3d over 10 um from their pins, max %.1f um" $title $count $far $most]
}
