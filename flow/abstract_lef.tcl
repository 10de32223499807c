source flow/load.tcl
read_db $out/place.odb
write_abstract_lef -bloat_occupied_layers $out/$level.lef
