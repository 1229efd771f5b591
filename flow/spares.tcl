# SPARE CELLS
# Clusters for metal-only fixes, laid after global placement so that the
# legalizer makes room for them. Places come from the rows alone: a
# checkerboard grid over the core, each point moved to the nearest row, and
# further clusters wherever a point of a row is still out of reach, which
# happens in the channels beside and between the macros.
source [file join [file dirname [info script]] spare_plan.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_x_high [expr {double([$core xMax]) / $dbu}]
set core_y_high [expr {double([$core yMax]) / $dbu}]

foreach inst [$block getInsts] {
  if {[spare_cell $inst]} {
    error "spare cell [$inst getName] is already in the design"
  }
}

# CLUSTER LENGTH
set ::spare_length 0.0
set tie_masters {}
foreach tie_name $::spare_ties {
  set master [$db findMaster $tie_name]
  if {$master eq "NULL"} { error "no master $tie_name" }
  lappend tie_masters $master
  set ::spare_length [expr {$::spare_length + double([$master getWidth]) / $dbu}]
}
foreach {type master_name count} $::spare_types {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "no master $master_name" }
  set spare_master($type) $master
  set ::spare_length [expr {$::spare_length + $count * double([$master getWidth]) / $dbu}]
}

# ROWS
# Each row as {x_low x_high y_centre y_low orientation}.
set ::spare_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ::spare_rows [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] \
    [expr {double([$box yCenter]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$row getOrient]]
}

# The nearest place for a cluster's centre in any row that can hold it, as
# {distance x_start row}.
proc nearest_place {x y} {
  set best {}
  foreach row $::spare_rows {
    lassign $row x_low x_high y_centre
    set last [expr {$x_high - $::spare_length}]
    if {$last < $x_low} continue
    set start [expr {min(max($x - $::spare_length / 2, $x_low), $last)}]
    set distance [expr {abs($start + $::spare_length / 2 - $x) + abs($y_centre - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $start $row]
    }
  }
  return $best
}

# GRID
# Points with an even sum of column and row: each reaches every point within
# spare_pitch of it, and together they cover the plane. A point that lands
# on a macro, more than half a pitch from any row, is dropped.
set pitch $::spare_pitch
set cover $::spare_cover
set clusters {}
set grid_points 0
for {set row_index 0} {$core_y + ($row_index - 1) * $pitch < $core_y_high} {incr row_index} {
  for {set column 0} {$core_x + ($column - 1) * $pitch < $core_x_high} {incr column} {
    if {($row_index + $column) % 2} continue
    set x [expr {min($core_x + $column * $pitch, $core_x_high)}]
    set y [expr {min($core_y + $row_index * $pitch, $core_y_high)}]
    set place [nearest_place $x $y]
    if {$place eq "" || [lindex $place 0] > $pitch / 2} continue
    lappend clusters [lrange $place 1 2]
    incr grid_points
  }
}

# FILL-IN
# Points of the rows, one every micron along every fourth row. For the first
# point out of reach, a cluster goes to whichever of a few places around it,
# still in reach of it, brings the most such points in reach. The points lie
# in order of rows from the south, so the places look north, east and west.
proc cluster_centre {cluster} {
  lassign $cluster start row
  return [list [expr {$start + $::spare_length / 2}] [lindex $row 2]]
}
# The count runs over row pieces, so where every row is cut by the same
# macros the same piece is always skipped. A layout can count whole rows by
# their height instead (LAYOUT_SPARE_SAMPLING = rows). The standard block and
# the compact derivative keep the piece count, which their held layouts were
# planned with.
set by_height [expr {[info exists ::env(LAYOUT_SPARE_SAMPLING)] && $::env(LAYOUT_SPARE_SAMPLING) eq "rows"}]
set heights [lsort -real -unique [lmap row $::spare_rows {lindex $row 2}]]
set samples {}
set row_number 0
foreach row [lsort -real -index 2 $::spare_rows] {
  if {$by_height} {
    if {[lsearch -exact -real $heights [lindex $row 2]] % 4} continue
  } elseif {[incr row_number] % 4} {
    continue
  }
  lassign $row x_low x_high y_centre
  for {set x [expr {$x_low + 0.5}]} {$x < $x_high} {set x [expr {$x + 1.0}]} {
    lappend samples [list $x $y_centre]
  }
}
set distances {}
foreach sample $samples {
  lassign $sample x y
  set nearest 1e9
  foreach cluster $clusters {
    lassign [cluster_centre $cluster] cx cy
    set nearest [expr {min($nearest, abs($cx - $x) + abs($cy - $y))}]
  }
  lappend distances $nearest
}
set filled 0
for {set index 0} {$index < [llength $samples]} {incr index} {
  if {[lindex $distances $index] <= $cover} continue
  lassign [lindex $samples $index] x y
  set best {}
  foreach dx [list 0 [expr {-$cover / 2}] [expr {$cover / 2}]] {
    foreach dy [list 0 [expr {$cover / 2}] [expr {0.9 * $cover}]] {
      set place [nearest_place [expr {$x + $dx}] [expr {$y + $dy}]]
      set cluster [lrange $place 1 2]
      lassign [cluster_centre $cluster] cx cy
      if {abs($cx - $x) + abs($cy - $y) > $cover} continue
      set gained 0
      foreach sample $samples distance $distances {
        if {$distance <= $cover} continue
        lassign $sample sx sy
        if {abs($cx - $sx) + abs($cy - $sy) <= $cover} { incr gained }
      }
      if {$best eq "" || $gained > [lindex $best 0]} { set best [list $gained $cluster] }
    }
  }
  set cluster [lindex $best 1]
  lappend clusters $cluster
  incr filled
  lassign [cluster_centre $cluster] cx cy
  set updated {}
  foreach sample $samples distance $distances {
    lassign $sample sx sy
    lappend updated [expr {min($distance, abs($cx - $sx) + abs($cy - $sy))}]
  }
  set distances $updated
}
set worst 0.0
foreach distance $distances { set worst [expr {max($worst, $distance)}] }

# CELLS
# Every input, the flop's clock included, is tied by one of the cluster's own
# tie cells, and every output is left open. The gates and ties are marked
# dont_touch. The flops are not, because a dont_touch flop stops the tree
# builder; their clock is the tie, so no tree and no chain reaches them.
set plan [open $::env(RESULTS_DIR)/3_3_spares.txt w]
set cell_count 0
set area 0.0
set number 0
foreach cluster $clusters {
  lassign $cluster start row
  lassign $row x_low x_high y_centre y_low orientation
  set prefix [format spare_c%02d $number]
  incr number
  set cells {}
  set nets {}
  set tie_number 0
  foreach master $tie_masters {
    incr tie_number
    set tie [odb::dbInst_create $block $master ${prefix}_tie_$tie_number]
    set net [odb::dbNet_create $block ${prefix}_tie_${tie_number}_net]
    foreach iterm [$tie getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} { $iterm connect $net }
    }
    lappend cells $tie
    lappend nets $net
  }
  foreach {type master_name count} $::spare_types {
    set split [expr {[dict exists $::spare_split $type] ? [dict get $::spare_split $type] : {}}]
    for {set copy 1} {$copy <= $count} {incr copy} {
      set inst [odb::dbInst_create $block $spare_master($type) ${prefix}_${type}_$copy]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
        set tie_number [expr {[dict exists $split [$mterm getName]] ? [dict get $split [$mterm getName]] : 1}]
        $iterm connect [lindex $nets [expr {$tie_number - 1}]]
      }
      lappend cells $inst
    }
  }
  set x $start
  foreach inst $cells {
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y_low * $dbu)}]
    $inst setPlacementStatus PLACED
    if {![string match *_flop_* [$inst getName]]} { $inst setDoNotTouch 1 }
    set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
    set area [expr {$area + $width * $height}]
    set x [expr {$x + $width}]
    incr cell_count
    lassign [spare_name_parts [$inst getName]] index type
    puts $plan [format "%s %s %s %d %.3f %.3f" [$inst getName] $type [[$inst getMaster] getName] \
      $index [expr {$x - $width / 2}] $y_centre]
  }
  foreach net $nets { $net setDoNotTouch 1 }
}
close $plan
global_connect

puts [format "Spares: %d clusters (%d on the grid, %d filled in), %d cells, %.2f um2, every row point within %.1f um of a cluster centre" \
  [llength $clusters] $grid_points $filled $cell_count $area $worst]
