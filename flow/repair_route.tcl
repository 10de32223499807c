source flow/load_corners.tcl
source flow/repair.tcl
set repair_out $out/repair
file mkdir $repair_out
open_routed_stage $out/routed.odb {read_extracted [list $repair_out/routed.spef $repair_out/routed.spef]}
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer

set report [open $repair_out/eco_report.txt w]
fconfigure $report -buffering line
puts $report [join [timing_summary extracted] \n]
puts $report "extracted slew violations [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]"

remove_fillers
set pins_before [net_pins]
set cells_before [cell_snapshot]
global_route -start_incremental

repair_clock_sinks $clock_sink_slew_limit $report
repair_extracted
legalize_changed $cells_before
unroute_changed $pins_before [changed_regions $cells_before $report] $report

global_route -end_incremental -congestion_report_file $repair_out/congestion.rpt
close $report
write_db $repair_out/edited.odb
