# wakeup, top half: lane coverage pins to the grant registers
set lane_coverage [get_pins -of_objects [get_cells -filter "ref_name == nolina_lane" *] -filter "direction == output"]
set coverage [list]
foreach pin $lane_coverage {
  if {[string match cov_* [get_property $pin lib_pin_name]]} {
    lappend coverage $pin
  }
}
set wakeup [find_timing_paths -through $coverage -path_delay max]
set handle [open $out/place_report.txt a]
puts $handle [format "%-28s %.1f" wakeup_top_slack_ps [get_property [lindex $wakeup 0] slack]]
close $handle
report_checks -through $coverage -path_delay max -digits 1 >> $paths
