# expect: FAIL chains
# level: nolina_vrs
# a synchronizer's second stage moved ahead of its first, so the first stage feeds the next chain flop
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match $sync_first_stage [$inst getName]]} {
    set first $inst
    break
  }
}
set second [[lindex [lindex [loads_through_buffers [[$first findITerm QN] getNet]] 0] 0] getInst]
foreach pin [lindex [loads_through_buffers [[$second findITerm QN] getNet]] 0] {
  if {[[$pin getMTerm] getName] eq "SI"} {
    set after $pin
  }
}
set before [[$first findITerm SI] getNet]
foreach {pin net} [list [$second findITerm SI] $before [$first findITerm SI] [[$second findITerm QN] getNet] \
    $after [[$first findITerm QN] getNet]] {
  $pin disconnect
  $pin connect $net
}
