# wakeup: bus input registers to the coverage pins
set bus_registers {}
foreach path [find_timing_paths -from [get_ports {wba_* wbl_*}] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {![get_property $pin is_port]} {
    lappend bus_registers [get_cells -of_objects $pin]
  }
}
set wakeup [find_timing_paths -from $bus_registers -to [get_ports cov_*] -path_delay max]
set handle [open $out/place_report.txt a]
puts $handle [format "%-28s %d" bus_registers [llength $bus_registers]]
puts $handle [format "%-28s %.1f" wakeup_slack_ps [get_property [lindex $wakeup 0] slack]]
close $handle
report_checks -from $bus_registers -to [get_ports cov_*] -path_delay max -digits 1 >> $paths
