source flow/load_corners.tcl
open_routed_stage $out/cts.odb {
  set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
  set_global_routing_layer_adjustment M2-$top_routing_layer 0.25
  global_route -congestion_iterations 50 -congestion_report_file $out/congestion.rpt -verbose
  estimate_parasitics -global_routing
}
set_propagated_clock [all_clocks]

proc reroute_moved {} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::out/congestion_repair.rpt
}

set report [open $out/global_route_report.txt w]
puts $report [join [timing_summary routed] \n]

# electrical rules and timing on the routed parasitics
# setup keeps 40 ps in hand, because extraction after detailed routing read 35 ps worse than this estimate
repair_design -slew_margin 10 -cap_margin 10
reroute_moved
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 40 -repair_tns 100 -skip_buffer_removal -max_utilization $repair_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_utilization
reroute_moved

# setup repair sizes up the drivers of wide nets without splitting them, so the electrical rules come again
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 10
reroute_moved

# antennas: the kit's LEF carries no antenna rules, so a violation here means a changed technology file
set antennas [check_antennas -report_file $out/global_route_antennas.txt]
if {$antennas} {
  error "$antennas antenna violations after global routing"
}

estimate_parasitics -global_routing
puts $report [join [timing_summary repaired] \n]
close $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/global_route_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $out/global_route_paths.txt

write_db $out/global_route.odb
