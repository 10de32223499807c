source flow/load.tcl
open_stage $out/stitch.odb

set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* SDFL* ICGx*DC*}]
estimate_parasitics -placement

# a buffer at every input port, so that no port meets logic directly; synthesis already buffers most outputs
if {$buffer_input_ports} {
  buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_L
}

# electrical rules, then a legal start for timing repair
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
estimate_parasitics -placement

# setup and hold at the slow corner
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_utilization $repair_utilization
repair_timing -hold -hold_margin 10 -max_utilization $repair_utilization

detailed_placement
optimize_mirroring
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

write_db $out/place.odb
