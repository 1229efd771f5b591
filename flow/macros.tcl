# MACRO PLACEMENT
# Positions come from the layout's settings, in um from the core's lower left
# corner, and each macro is found by its master.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Hooks run inside a procedure, so the grid is read again here.
proc place_on_grid {inst x y orientation} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [expr {double([$site getWidth]) / $dbu}]
  set row_height [expr {double([$site getHeight]) / $dbu}]
  set core_x [expr {double([[$block getCoreArea] xMin]) / $dbu}]
  set core_y [expr {double([[$block getCoreArea] yMin]) / $dbu}]
  # The pins sit on M4 at a 48 nm pitch, so the origin moves in steps of
  # 8 rows (2.16 um, 45 tracks). Off that step the router finds no access to them.
  set y_step [expr {8 * $row_height}]
  set x [expr {$core_x + round(($x - $core_x) / $site_width) * $site_width}]
  set y [expr {$core_y + round(($y - $core_y) / $y_step) * $y_step}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# VC QUEUES
# Two columns of two, pins mirrored to the east edge toward the scheduler, with
# their east halo on the settings' line. The channel between the columns takes
# the pins of the west column.
set queues [macros_of fakeregfile_128x64]
if {[llength $queues] != 4} {
  error "expected 4 VC queue macros, found [llength $queues]"
}
set queue_master [[lindex $queues 0] getMaster]
set queue_width [expr {double([$queue_master getWidth]) / $dbu}]
set queue_height [expr {double([$queue_master getHeight]) / $dbu}]
set queue_channel 10.0
set queue_gap 6.0
set queue_halo 2.0
set queue_x [expr {$core_x + $::env(LAYOUT_QUEUE_EAST) - 2 * $queue_width - $queue_channel - $queue_halo}]
set queue_y [expr {$core_y + ($core_height - 2 * $queue_height - $queue_gap) / 2}]
# An M5 track right at the pin edge puts the pins' vias against the macro's M4
# supply pins (628 spacing faults at one column). Each column therefore moves by
# whole sites until its pin edge lies midway between two M5 tracks.
proc clear_of_tracks {x width {tolerance ""}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
  lassign [$grid getGridPatternX 0] origin count pitch
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set core_x [[$block getCoreArea] xMin]
  set x [expr {round(($x * $dbu - $core_x) / $site) * $site + $core_x}]
  if {$tolerance eq ""} {
    set tolerance [expr {$pitch / 8}]
  }
  for {set step 0} {$step < $pitch} {incr step} {
    set edge [expr {$x + round($width * $dbu)}]
    if {abs(($edge - $origin) % $pitch - $pitch / 2) <= $tolerance} break
    set x [expr {$x + $site}]
  }
  return [expr {double($x) / $dbu}]
}
foreach inst $queues column {0 0 1 1} row {0 1 0 1} {
  set x [clear_of_tracks [expr {$queue_x + $column * ($queue_width + $queue_channel)}] $queue_width]
  set y [expr {$queue_y + $row * ($queue_height + $queue_gap)}]
  place_on_grid $inst $x $y MY
}

# REPLAY BUFFER
# Flush with the south edge, pins west toward the stamp stage, side by side
# with a channel where there are two. The rows above them stay at least 14 um
# high, so they keep their taps.
set replay_master $::env(LAYOUT_REPLAY_MACRO)
set replays [macros_of $replay_master]
if {[llength $replays] != $::env(LAYOUT_REPLAY_COUNT)} {
  error "expected $::env(LAYOUT_REPLAY_COUNT) replay macros of $replay_master, found [llength $replays]"
}
set replay_width [expr {double([[[lindex $replays 0] getMaster] getWidth]) / $dbu}]
set replay_channel 0.0
if {[llength $replays] > 1} {
  set replay_channel $::env(LAYOUT_REPLAY_CHANNEL)
}
set replay_x [expr {$core_x + $::env(LAYOUT_REPLAY_WEST)}]

# A RAM with pins at the queues' pitch gets its pin edge exactly midway
# between two M5 tracks, where the layout asks for it.
if {[info exists ::env(LAYOUT_REPLAY_CLEAR_TRACKS)] && $::env(LAYOUT_REPLAY_CLEAR_TRACKS)} {
  set replay_x [clear_of_tracks $replay_x 0 0]
}
set column 0
foreach inst $replays {
  set x [expr {$replay_x + $column * ($replay_width + $replay_channel)}]
  place_on_grid $inst $x $core_y R0
  incr column
}

# PIN EDGE BANDS
# The wires into a macro fan out along its pin edge. With full rows there the
# global route overflowed on M3 and M5 beside the upper replay macro, so the
# global placer keeps a band in front of each pin edge, outside the halo, free
# of cells: 6 um, or the layout's width for the replay RAMs. The band is soft,
# because taps stand in it and detailed placement may still use it.
proc pin_band {inst side {band_width 6}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set box [$inst getBBox]
  set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
  set width [expr {round($band_width * $dbu)}]
  if {$side eq "east"} {
    set x_low [expr {[$box xMax] + $halo}]
    set x_high [expr {min($x_low + $width, [$core xMax])}]
  } else {
    set x_high [expr {[$box xMin] - $halo}]
    set x_low [expr {max($x_high - $width, [$core xMin])}]
  }
  set band [odb::dbBlockage_create $block $x_low [$box yMin] $x_high [$box yMax]]
  $band setSoft
}
foreach inst $queues {
  pin_band $inst east
}
set replay_band 6
if {[info exists ::env(LAYOUT_REPLAY_PIN_BAND)]} {
  set replay_band $::env(LAYOUT_REPLAY_PIN_BAND)
}
foreach inst $replays {
  pin_band $inst west $replay_band
}
