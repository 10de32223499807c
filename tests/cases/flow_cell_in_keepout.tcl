# expect: FAIL keepouts
# a cell moved onto the halo of the first macro
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro [$inst getBBox]
    break
  }
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    $inst setLocation [$macro xMin] [expr {[$macro yMax] + 100}]
    break
  }
}
