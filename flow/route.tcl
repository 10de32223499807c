source flow/load_corners.tcl
open_routed_stage $out/detail_route.odb

# fill in every flavour, since each row segment takes the implant of its neighbours
set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLERxp5_ASAP7_75t_$flavour FILLER_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
