source flow/load_corners.tcl
source flow/repair.tcl
set eco_out $out/eco
if {[info exists ::env(ECO_OUT)]} {
  set eco_out $::env(ECO_OUT)
}
open_checkpoint $eco_out/edited.odb
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer

set block [ord::get_db_block]

# the router can stop on a pin that has lost its access, on a net that the ECO did not touch; that net's wires go
# too, and the database is routed again in a new session (exit status 3), because a second detailed_route in the
# same session did not get below the marker count at which the first had stopped
set route [list detailed_route -output_drc $eco_out/route_drc.rpt -output_maze $eco_out/route_maze.log -verbose 1]
if {[catch {tee -variable route_log $route} route_error]} {
  set blocked [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log]
  if {![llength $blocked]} {
    error $route_error
  }
  foreach {match pin_name} $blocked {
    set net [[$block findITerm $pin_name] getNet]
    puts "rerouting [$net getName], whose pin $pin_name lost its access"
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  write_db $eco_out/edited.odb
  exit 3
}
unset route_log

check_route $eco_out

# the keep-outs that steered the router away from the deck's markers
set keepouts {}
if {[file exists $eco_out/keepouts.txt]} {
  set channel [open $eco_out/keepouts.txt]
  set keepouts [split [string trim [read $channel]] \n]
  close $channel
}
set removed 0
foreach keepout $keepouts {
  lassign $keepout layer_name x1 y1 x2 y2
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer_name && [$box xMin] == $x1 && [$box yMin] == $y1
        && [$box xMax] == $x2 && [$box yMax] == $y2} {
      odb::dbObstruction_destroy $obstruction
      incr removed
      break
    }
  }
}
if {$removed != [llength $keepouts]} {
  error "$removed of [llength $keepouts] keep-outs found after routing"
}

fill_rows

write_db $eco_out/final.odb
write_def $eco_out/final.def
write_verilog $eco_out/final.v

# timing on the ECO's own extraction, for the report
set report [open $eco_out/eco_report.txt a]
extract_like_signoff $eco_out/eco.spef
foreach corner $corners {
  read_spef -corner $corner $eco_out/eco.spef
}
read_port_budgets
set_propagated_clock [all_clocks]
puts $report [join [timing_summary eco] \n]
puts $report "eco slew violations [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]"
close $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $eco_out/eco_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $eco_out/eco_paths.txt
report_check_types -max_slew -max_capacitance -violators >> $eco_out/eco_paths.txt
