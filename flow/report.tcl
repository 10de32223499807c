source flow/load.tcl
open_stage $out/place.odb
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# area and cell mix
set cells 0
set slvt 0
set flops 0
set cell_area 0.0
set used_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set used_area [expr {$used_area + $area}]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[string match SDFH* [$master getName]]} {
    incr flops
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {[info exists notch]} {
  lassign $notch x1 y1 x2 y2
  set core_area [expr {$core_area - ($x2 - $x1) * ($y2 - $y1)}]
}

# timing at the slow corner
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_slack [expr {[sta::worst_slack_cmd min] * 1e12}]
set setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]

set handle [open $out/place_report.txt w]
puts $handle [format "%-28s %s" level $level]
puts $handle [format "%-28s %s" corner $corner]
puts $handle [format "%-28s %.1f" setup_wns_ps [expr {min(0.0, $setup_slack)}]]
puts $handle [format "%-28s %.1f" setup_worst_slack_ps $setup_slack]
puts $handle [format "%-28s %.1f" setup_tns_ps $setup_tns]
puts $handle [format "%-28s %.1f" hold_worst_slack_ps $hold_slack]
puts $handle [format "%-28s %.1f" utilization_pct [expr {100.0 * $used_area / $core_area}]]
puts $handle [format "%-28s %d" cells $cells]
puts $handle [format "%-28s %d" scan_flops $flops]
puts $handle [format "%-28s %.1f" cell_area_um2 $cell_area]
puts $handle [format "%-28s %.1f" slvt_share_pct [expr {100.0 * $slvt / max(1, $cells)}]]
close $handle

set paths $out/place_paths.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $paths
report_checks -path_delay min -group_path_count 3 -digits 1 >> $paths
source flow/$level.report.tcl
