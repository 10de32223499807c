# buffers in name order: each pair mirrored on the west, its pin edges facing a channel
set ordered [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
set macro_faults {}
if {[llength $ordered] != 8} {
  lappend macro_faults "[llength $ordered] macros"
}
set row_center [expr {($core_y1 + $core_y2) / 2}]
foreach {west east} $ordered {
  lassign [box_um [$west getBBox]] wx1 wy1 wx2 wy2
  lassign [box_um [$east getBBox]] ex1 ey1 ex2 ey2
  if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
    lappend macro_faults "[$west getName] [$west getOrient], [$east getName] [$east getOrient]"
  }
  set channel [expr {$ex1 - $wx2}]
  if {abs($channel - $macro_channel) > 0.5} {
    lappend macro_faults [format "channel %.2f um at %s" $channel [$west getName]]
  }
  if {abs($wy1 - $ey1) > 1e-3 || abs(($wy1 + $wy2) / 2 - $row_center) > 1.0} {
    lappend macro_faults "[$west getName] and [$east getName] off the middle row"
  }
}
verdict macros [expr {[llength $macro_faults] == 0}] "[llength $ordered] buffers; [lrange $macro_faults 0 2]"
