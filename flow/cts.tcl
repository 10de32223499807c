source flow/load_corners.tcl
read_db $out/place.odb
read_sdc constraints/$level.sdc
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_dont_use [get_lib_cells $dont_use]

# the platform estimates clock wires at 51 ohm/um, and the tree is routed on M5 at 19
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# the tree builder puts macros on a tree of their own and clocks them far from the flops, so their clock pins
# are taken off before the tree is built and put back at the depth of the register leaves afterwards
proc detach_clock_pins {masters} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    set pins {}
    foreach pin {wclk rclk} {
      set iterm [$inst findITerm $pin]
      $iterm disconnect
      lappend pins $iterm
    }
    lappend detached [list $inst $pins]
  }
  return $detached
}

# the clock net a number of buffer levels above a leaf buffer's input
proc net_above {leaf levels} {
  set net [[$leaf findITerm A] getNet]
  for {set level 0} {$level < $levels} {incr level} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      error "no buffer $levels levels above [$leaf getName]"
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

# each macro gets a buffer of its own, fed from the tree at the nearest leaf buffer, because two 25 fF clock pins on
# a register leaf would slow every flop on it; a level above the leaf's input clocks the macro earlier than the
# registers that write it, and its buffer then goes beside the macro's clock pins
proc hang_on_leaves {detached report {levels 0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set leaves {}
  foreach net [$block getNets] {
    set driver ""
    set flops 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal] && [string match BUF* [$master getName]]} {
        set driver [$iterm getInst]
      } elseif {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr flops
      }
    }
    if {$driver ne "" && $flops > 0} {
      lappend leaves [list $driver {*}[$driver getLocation]]
    }
  }
  if {![llength $leaves]} {
    error "no register leaves found"
  }

  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set index 0
  foreach entry $detached {
    lassign $entry inst pins
    lassign [[lindex $pins 0] getAvgXY] found x y
    set best ""
    foreach leaf $leaves {
      lassign $leaf driver leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $driver
        set best_distance $distance
      }
    }
    set feed [net_above $best $levels]
    set buffer [odb::dbInst_create $block $master clkbuf_macro_$index]
    if {$levels > 0} {
      $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    } else {
      $buffer setLocation {*}[$best getLocation]
    }
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clk_macro_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach iterm $pins {
      $iterm connect $net
    }
    puts $report [format "%s near %s on %s, %.1f um away" [$inst getName] [$best getName] [$feed getName] \
      [expr {double($best_distance) / $dbu}]]
    incr index
  }
  global_connect
}

proc add_buffer {name x y input output {master BUFx12_ASAP7_75t_L}} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  return $buffer
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

set report [open $out/cts_report.txt w]
source flow/$level.cts.tcl

estimate_parasitics -placement
detailed_placement

# timing against the built tree
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
estimate_parasitics -placement
puts $report [join [timing_summary tree] \n]

# port buffers stay, since each port must meet a buffer and takes its slew from it
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal -max_utilization $repair_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_utilization
detailed_placement
check_placement
estimate_parasitics -placement

puts $report [join [timing_summary repaired] \n]
close $report
report_clock_skew >> $out/cts_report.txt
report_clock_latency >> $out/cts_report.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/cts_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $out/cts_paths.txt

write_db $out/cts.odb
