# expect: FAIL macros
# level: nolina_lane
# the west buffer of the first pair turned back to R0, so its pins face away from the channel
set first [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap inst [[ord::get_db_block] getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]] 0]
$first setPlacementStatus PLACED
$first setOrient R0
