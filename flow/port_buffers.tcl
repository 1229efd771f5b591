# PORT BUFFERS AT THE PINS
# A hand-off timing model gives the wire from an input pin to its first cell as
# pin capacitance, which the top's driver sees whole, while in the block the
# wire's resistance shields part of it; and an input wire that repair has split
# hides delay ahead of the model's first arc. So every signal port meets one
# buffer beside its pin: an input's net reaches only that buffer, and an
# output's net is driven only by it.
#
# The port buffers come in before global placement, which draws them inward to
# their loads (up to 140 um), and its timing-driven repair then splits the long
# pin nets. Here, after global placement and before the placement's repair, a
# port whose net meets a single buffer gets that buffer moved to its pin; any
# other port (an inverter pair from the repair, a flop, several cells) gets a
# new buffer at its pin, which takes over the net's cells. The pin nets are then
# marked dont_touch, so that no later repair or hold fix splits them, and the
# legalizer makes room for the buffers.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set port_buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
if {$port_buffer_master eq "NULL"} { error "no master BUFx2_ASAP7_75t_R" }

# Clock ports are left to the tree builder.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# Each row as {x_low x_high y_low orientation}.
set ::port_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ::port_rows [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$row getOrient]]
}

# The lower left corner and orientation of the row place nearest to a point,
# for a cell of the given width, in database units.
proc port_place {x y width} {
  set best {}
  foreach row $::port_rows {
    lassign $row x_low x_high y_low y_high orientation
    if {$x_high - $x_low < $width} continue
    set start [expr {min(max($x - $width / 2, $x_low), $x_high - $width)}]
    set distance [expr {abs($start + $width / 2 - $x) + abs(($y_low + $y_high) / 2 - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $start $y_low $orientation]
    }
  }
  return [lrange $best 1 end]
}

proc port_is_buffer {inst} {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}

set moved 0
set added 0
set number 0
set farthest 0.0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set port [$bterm getName]
  if {$port in $clock_ports} continue
  if {[llength [$net getBTerms]] != 1} {
    error "port $port: its net joins [llength [$net getBTerms]] ports"
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} continue
  set direction [$bterm getIoType]
  if {$direction ni {INPUT OUTPUT}} {
    error "port $port: direction $direction"
  }

  # The buffer that stays, or NULL.
  set buffer NULL
  if {[llength $iterms] == 1} {
    set iterm [lindex $iterms 0]
    set inst [$iterm getInst]
    set side [expr {$direction eq "INPUT" ? "A" : "Y"}]
    if {[port_is_buffer $inst] && [[$iterm getMTerm] getName] eq $side && ![$inst isDoNotTouch]} {
      set buffer $inst
    }
  }
  if {$buffer eq "NULL"} {
    # A new buffer between the pin and the net's cells, which move to a net of
    # their own. Its net is named apart from the cell.
    set name port_buffer_$number
    set inner [odb::dbNet_create $block ${name}_net]
    incr number
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $inner
    }
    set buffer [odb::dbInst_create $block $port_buffer_master $name]
    foreach iterm [$buffer getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "SIGNAL"} continue
      set pin_side [expr {$direction eq "INPUT" ? "INPUT" : "OUTPUT"}]
      $iterm connect [expr {[$mterm getIoType] eq $pin_side ? $net : $inner}]
    }
    incr added
  } else {
    incr moved
  }

  # The pin's centre, and the nearest row place to it.
  set box [$bterm getBBox]
  set master [$buffer getMaster]
  lassign [port_place [$box xCenter] [$box yCenter] [$master getWidth]] x y orientation
  if {$x eq ""} { error "port $port: no row can hold its buffer" }
  set before [$buffer getBBox]
  if {[$buffer getPlacementStatus] ne "NONE"} {
    set distance [expr {(abs([$before xCenter] - [$box xCenter]) + abs([$before yCenter] - [$box yCenter])) / double($dbu)}]
    set farthest [expr {max($farthest, $distance)}]
  }
  $buffer setOrient $orientation
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $net setDoNotTouch 1
}

puts [format "Port buffers: %d moved to their pins (the farthest from %.1f um), %d added, %d pin nets dont_touch" \
  $moved $farthest $added [expr {$moved + $added}]]
