# expect: FAIL chains
# one scan flop's serial input taken off its chain and tied to scan_en
set block [ord::get_db_block]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set pin [$inst findITerm SI]
    $pin disconnect
    $pin connect [[$block findBTerm scan_en] getNet]
    break
  }
}
