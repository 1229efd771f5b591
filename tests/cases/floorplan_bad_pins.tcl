# A sublink valid moved from the east edge to the west edge.
set block [ord::get_db_block]
set pin [lindex [[$block findBTerm sl0_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set width [expr {[$box xMax] - [$box xMin]}]
set layer [$box getTechLayer]
set y [$box yMin]
set height [expr {[$box yMax] - $y}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [[$block getDieArea] xMin] $y [expr {[[$block getDieArea] xMin] + $width}] [expr {$y + $height}]
