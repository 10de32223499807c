proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

# a rule of no span places its single port at that point, the rest go to their edge's span
foreach rule $pin_rules {
  lassign $rule patterns side from to
  if {$from == $to} {
    set y [dict get [list top $die_height bottom 0.0] $side]
    place_pin -pin_name $patterns -layer $pin_layer -location [list $from $y] -pin_size {0.024 0.2} -force_to_die_boundary
  } else {
    set_io_pin_constraint -pin_names [port_names $patterns] -region $side:$from-$to
  }
}
place_pins -hor_layers M4 -ver_layers $pin_layer -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks
