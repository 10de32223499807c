# repair on extracted parasitics, shared by the routed stage of each level and its ECO

# the sign-off command's via resistances, in ohms a cut, since the kit's technology LEF carries none
set cut_resistances {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

# extraction as sign-off does it, in a session that writes no database, because extraction drops the router's
# patches from the database in memory
proc extract_like_signoff {spef} {
  dict for {layer ohms} $::cut_resistances {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
}

# every routed net must be annotated, since an extraction older than the database leaves nets without parasitics
proc read_extracted {spefs} {
  set block [ord::get_db_block]
  foreach corner $::corners spef $spefs {
    read_spef -corner $corner $spef
  }
  tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers} $annotation \
        -> unannotated listing partial]} {
    error "no driver counts in the parasitic annotation report"
  }
  if {$partial} {
    error "$partial drivers have parasitics for only some of their loads, so the extraction is older than the database"
  }
  set listed 0
  set routed_unannotated {}
  foreach line [split [string trim $listing] \n] {
    if {![regexp {^\s*(\S+)$} $line -> path]} {
      error "unread line in the parasitic annotation report: $line"
    }
    incr listed
    if {[string first / $path] >= 0} {
      set term [$block findITerm $path]
    } else {
      set term [$block findBTerm $path]
    }
    if {$term eq "NULL"} {
      error "unknown driver $path in the parasitic annotation report"
    }
    set net [$term getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      lappend routed_unannotated $path
    }
  }
  if {$listed != $unannotated} {
    error "read $listed of $unannotated unannotated drivers from the annotation report"
  }
  if {[llength $routed_unannotated]} {
    error "[llength $routed_unannotated] routed nets have no extracted parasitics, first [lindex $routed_unannotated 0]"
  }
}

# pins of each net, to find the nets that a repair touches
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

proc cell_snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $cells
}

# setup repair only resizes, because a net that the repair adds or joins to another pin keeps no valid parasitics
# until extraction (on the trial top, a repair that also cloned, buffered and swapped pins read +18 ps and routed at
# -16.6 ps, most of it an OA211 whose swapped inputs read 48 ps and routed at 84); setup keeps 20 ps in hand for the
# rerouted wires, and hold keeps the flow's margin, because flat timing at the top reads hold inside the
# lane 4 to 6 ps worse. A hold buffer must leave setup above hold_setup_margin, which a stage can raise from 0.
set hold_setup_margin 0
proc repair_extracted {} {
  repair_design -slew_margin 10 -cap_margin 10 -max_utilization $::repair_utilization
  repair_timing -setup -setup_margin 20 -repair_tns 100 -skip_buffer_removal -skip_gate_cloning -skip_buffering \
    -skip_pin_swap -max_utilization $::repair_utilization
  repair_timing -hold -hold_margin $::hold_margin -setup_margin $::hold_setup_margin \
    -max_utilization $::repair_utilization
}

# new and resized cells, and those listed as moved, are legalized around the rest, which stay where they are
proc legalize_changed {cells_before {moved {}}} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $moved $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# the router cannot always clear markers between new pins and the old wiring of their neighbours, so the wires
# within a micron and a row of every new, resized or moved cell are routed again too; a region is
# {x_min x_max y_min y_max strap} in dbu, and a strap region leaves the wires on M1 and M2 alone
proc changed_regions {cells_before report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  set resized 0
  set moved 0
  set regions {}
  set margin_x [expr {round(1.0 * $dbu)}]
  set margin_y [expr {round(0.27 * $dbu)}]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
      incr added
    } else {
      lassign [dict get $cells_before $name] master location
      if {$master ne [[$inst getMaster] getName]} {
        incr resized
      } elseif {$location ne [$inst getLocation]} {
        incr moved
      } else {
        continue
      }
    }
    set box [$inst getBBox]
    lappend regions [list [expr {[$box xMin] - $margin_x}] [expr {[$box xMax] + $margin_x}] \
      [expr {[$box yMin] - $margin_y}] [expr {[$box yMax] + $margin_y}] 0]
  }
  puts $report "cells added $added resized $resized moved $moved"
  return $regions
}

# the wires of nets whose pins changed or moved, and of nets that pass through a region, are taken out for the
# incremental router
proc unroute_changed {pins_before regions report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reroute [dict create]
  dict for {name terms} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $terms} {
      dict set reroute $name 1
    }
  }

  # regions by 4 um bins, so that each wire shape meets only the regions near it
  set bin [expr {4 * $dbu}]
  set bins [dict create]
  set index 0
  foreach region $regions {
    lassign $region x_min x_max y_min y_max
    for {set i [expr {$x_min / $bin}]} {$i <= $x_max / $bin} {incr i} {
      for {set j [expr {$y_min / $bin}]} {$j <= $y_max / $bin} {incr j} {
        dict lappend bins $i,$j $index
      }
    }
    incr index
  }
  set path_iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [dict exists $reroute [$net getName]]} {
      continue
    }
    $path_iterator begin $wire
    set near 0
    while {!$near && [$path_iterator getNextPath $path]} {
      while {!$near && [$path_iterator getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        set low [expr {![$shape isVia] && [[$shape getTechLayer] getName] in {M1 M2}}]
        set left [$shape xMin]
        set right [$shape xMax]
        set bottom [$shape yMin]
        set top [$shape yMax]
        for {set i [expr {$left / $bin}]} {!$near && $i <= $right / $bin} {incr i} {
          for {set j [expr {$bottom / $bin}]} {!$near && $j <= $top / $bin} {incr j} {
            if {![dict exists $bins $i,$j]} {
              continue
            }
            foreach index [dict get $bins $i,$j] {
              lassign [lindex $regions $index] x_min x_max y_min y_max strap
              if {$strap && $low} {
                continue
              }
              if {$right >= $x_min && $left <= $x_max && $top >= $y_min && $bottom <= $y_max} {
                set near 1
                break
              }
            }
          }
        }
      }
    }
    if {$near} {
      dict set reroute [$net getName] 1
    }
  }
  foreach name [dict keys $reroute] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts $report "nets rerouted [dict size $reroute]"
}

# a register that the tree builder left far from its leaf buffer gets a buffer of its own beside it, on the leaf's
# net: sign-off holds the clock's slew at a register to 60 ps at TT, about 80 ps at SS, and one such register in a
# clock gate's leaf read 135 ps at TT (release run 38)
set clock_sink_slew_limit 80
proc repair_clock_sinks {limit report} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set index 0
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max_rise]
    if {![string is double -strict $slew] || $slew <= $limit || ![get_property $pin is_register_clock]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set inst [$iterm getInst]
    set net [$iterm getNet]
    # on a clock gate's leaf a buffer loads the gate's net and slows the registers left on it: after 67 such buffers
    # on the top's payload leaves, the registers still on them read up to 87 ps at TT against sign-off's 60 (run 62);
    # the top splits those leaves at the tree instead
    set gate_leaf 0
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set gate_leaf 1
      }
    }
    if {$gate_leaf} {
      puts $report [format "clock sink %s: slew %.1f ps at SS on clock gate leaf %s, left" [$inst getName] $slew \
        [$net getName]]
      continue
    }
    set buffer [odb::dbInst_create $block $master clkbuf_sink_$index]
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    set sink_net [odb::dbNet_create $block clk_sink_$index]
    $sink_net setSigType CLOCK
    $iterm disconnect
    $iterm connect $sink_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $sink_net
    puts $report [format "clock sink %s: slew %.1f ps at SS, buffered from %s" [$inst getName] $slew [$net getName]]
    incr index
  }
  global_connect
  puts $report "clock sinks buffered $index"
}
