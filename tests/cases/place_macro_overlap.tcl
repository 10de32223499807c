# expect: macros overlap
# the second operand macro moved onto the first
set macros [lsort [lmap inst [[ord::get_db_block] getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]]
set first [[ord::get_db_block] findInst [lindex $macros 0]]
set second [[ord::get_db_block] findInst [lindex $macros 1]]
$second setPlacementStatus PLACED
$second setLocation {*}[$first getLocation]
$second setPlacementStatus FIRM
