read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# RENDER
# Cells are drawn only at about one pixel per row or more, so the image is wide.
# The supply straps would hide them and are left out. The routed layout is
# mostly wires, which compress less, so its picture is drawn narrower.
set raw_file [file rootname $::env(PICTURE_FILE)].ppm
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1200}]
set marked [info exists ::env(PICTURE_MARK)]
if {$marked} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
  save_image -area $area -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} $raw_file
} else {
  save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} $raw_file
}

# PALETTE
# A full colour image of this size is about 1 MB. Cut to 3-3-2 bits a channel
# it fits one byte a pixel and compresses well.
set channel [open $raw_file rb]
set data [read $channel]
close $channel
file delete $raw_file
regexp {^P6\s+(\d+)\s+(\d+)\s+255\s} $data header width height
binary scan $data @[string length $header]cu* values

# MARKS
# The cells named in PICTURE_MARK, an ECO's new cells, get a white box of at
# least 3 by 3 pixels, because most are narrower than a pixel.
if {$marked} {
  set scale_x [expr {double($width) / [$die xMax]}]
  set scale_y [expr {double($height) / [$die yMax]}]
  set channel [open $::env(PICTURE_MARK)]
  set names [split [string trim [read $channel]] \n]
  close $channel
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "picture: no cell $name to mark" }
    set box [$inst getBBox]
    set x0 [expr {max(0, int([$box xMin] * $scale_x) - 1)}]
    set x1 [expr {min($width - 1, int([$box xMax] * $scale_x) + 1)}]
    set y0 [expr {max(0, $height - 1 - int([$box yMax] * $scale_y) - 1)}]
    set y1 [expr {min($height - 1, $height - 1 - int([$box yMin] * $scale_y) + 1)}]
    for {set y $y0} {$y <= $y1} {incr y} {
      for {set index [expr {($y * $width + $x0) * 3}]} {$index < ($y * $width + $x1 + 1) * 3} {incr index} {
        lset values $index 255
      }
    }
  }
  puts "picture: [llength $names] cells marked"
}

set rows {}
set index 0
for {set y 0} {$y < $height} {incr y} {
  set row [list 0]
  for {set x 0} {$x < $width} {incr x} {
    lassign [lrange $values $index [expr {$index + 2}]] red green blue
    lappend row [expr {($red & 0xe0) | (($green & 0xe0) >> 3) | ($blue >> 6)}]
    incr index 3
  }
  append rows [binary format cu* $row]
}

set palette {}
for {set colour 0} {$colour < 256} {incr colour} {
  lappend palette [expr {($colour & 0xe0) * 255 / 0xe0}] \
    [expr {(($colour >> 2) & 0x7) * 255 / 7}] [expr {($colour & 0x3) * 255 / 3}]
}

proc png_chunk {type body} {
  return [binary format Ia4a*I [string length $body] $type $body [zlib crc32 $type$body]]
}
set png [binary format H* 89504e470d0a1a0a]
append png [png_chunk IHDR [binary format IIccccc $width $height 8 3 0 0 0]]
append png [png_chunk PLTE [binary format cu* $palette]]
append png [png_chunk IDAT [zlib compress $rows 9]]
append png [png_chunk IEND ""]
set channel [open $::env(PICTURE_FILE) wb]
puts -nonewline $channel $png
close $channel
