# expect: FAIL pins
# level: nolina_lane
# an operand output moved to the north edge
set block [ord::get_db_block]
set pin [lindex [[$block findBTerm "opd_a\[0\]"] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set die [$block getDieArea]
set height [expr {[$box yMax] - [$box yMin]}]
set layer [$box getTechLayer]
set x [$box xMin]
set width [expr {[$box xMax] - [$box xMin]}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x [expr {[$die yMax] - $height}] [expr {$x + $width}] [$die yMax]
