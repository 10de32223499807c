source flow/load_corners.tcl
open_routed_stage $out/global_route.odb
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer

detailed_route -output_drc $out/route_drc.rpt -output_maze $out/route_maze.log -verbose 1

set antennas [check_antennas -report_file $out/route_antennas.txt]
if {$antennas} {
  error "$antennas antenna violations after detailed routing"
}

set markers 0
if {[file exists $out/route_drc.rpt]} {
  set handle [open $out/route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
}
puts "router markers: $markers"
if {$markers} {
  write_db $out/route_markers.odb
  error "$markers router markers, see $out/route_drc.rpt"
}
write_db $out/detail_route.odb
