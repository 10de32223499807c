source flow/load.tcl
set ::nolina_model_view 1
open_stage $out/place.odb
estimate_parasitics -placement
write_timing_model -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib
