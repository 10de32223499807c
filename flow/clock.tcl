# clock measures shared by the top's tree step, its routed balance and the clock report

# scan registers on clk
proc clock_registers {} {
  set registers {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]] &&
        [get_property [lindex [get_property $pin clocks] 0] full_name] eq "clk"} {
      lappend registers $pin
    }
  }
  if {[llength $registers] == 0} {
    error "no scan registers on clk"
  }
  return $registers
}

# arrivals of a property (arrival_max_rise, arrival_min_rise) at pins; a pin without one is an error
proc clock_arrivals {pins {property arrival_max_rise}} {
  set values {}
  foreach pin $pins {
    set arrival [get_property $pin $property]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      error "[get_full_name $pin] has no clock arrival"
    }
    lappend values $arrival
  }
  if {[llength $values] == 0} {
    error "no pins to measure"
  }
  return $values
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# the lanes' registers sit halfway between their earliest and latest insertion behind the clock pin, as the lane's
# view at the corner gives them
proc lane_insertion {lane_dir corner} {
  set handle [open $lane_dir/nolina_lane_$corner.lib]
  set view [read $handle]
  close $handle
  set pattern {pin\("clk"\).*?BOUND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}
  foreach bound {min max} {
    if {![regexp [string map [list BOUND $bound] $pattern] $view -> tree_$bound]} {
      error "no $bound insertion delay on the lane's clk pin in nolina_lane_$corner.lib"
    }
  }
  return [expr {($tree_min + $tree_max) / 2.0}]
}

proc lane_clock_pins {} {
  set pins [get_pins -of_objects [get_cells -filter "ref_name == nolina_lane" *] -filter "name == clk"]
  if {[llength $pins] != 4} {
    error "expected 4 lane clock pins, found [llength $pins]"
  }
  return $pins
}
