# check: scan
# level: nolina_lane
# the serial input of one scan flop left open, which cuts its chain
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [$inst getName]
  }
}
set victim [$block findInst [lindex [lsort $flops] [expr {[llength $flops] / 2}]]]
[$victim findITerm SI] disconnect
puts "cut the chain at [$victim getName]"
