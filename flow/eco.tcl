source flow/load_corners.tcl
source flow/repair.tcl
set eco_out $out/eco
set signoff_out $::env(ECO_SIGNOFF)
file mkdir $eco_out

# sign-off parasitics
open_routed_stage $out/final.odb {read_extracted [lmap corner $corners {file join $signoff_out parasitics $corner.spef}]}
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set report [open $eco_out/eco_report.txt w]
fconfigure $report -buffering line
puts $report [join [timing_summary signoff] \n]
puts $report "signoff slew violations [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]"

remove_fillers
set pins_before [net_pins]
set cells_before [cell_snapshot]

global_route -start_incremental

# hot spots on the sign-off drop maps, which are taken at the kit's nominal 0.7 V
source flow/hot_spots.tcl
set supply 0.7
set drop_pct [drop_share_pct $level]
set share_volts [expr {$supply * $drop_pct / 100.0}]
lassign [find_hot_spots $block $signoff_out $supply $drop_pct] worst hot_spots
dict for {net drop} $worst {
  puts $report [format "signoff %s drop %.3f mV, %.3f%%" $net [expr {$drop * 1e3}] [expr {$drop / $supply * 100}]]
}
set index 0
foreach cluster $hot_spots {
  set line [describe_hot_spot [incr index] $cluster $supply $share_volts]
  puts $line
  puts $report $line
}
puts $report "hot spots [llength $hot_spots]"
if {![llength $hot_spots]} {
  puts "no hot spot on the drop maps at a share of $drop_pct% of $supply V"
}

# each hot spot's window: its points, a micron either side and two rows above and below
set windows {}
foreach cluster $hot_spots {
  set xs [lmap point $cluster {expr {round([lindex $point 1] * $dbu)}}]
  set ys [lmap point $cluster {expr {round([lindex $point 2] * $dbu)}}]
  lappend windows [list [expr {[tcl::mathfunc::min {*}$xs] - $dbu}] [expr {[tcl::mathfunc::max {*}$xs] + $dbu}] \
    [expr {[tcl::mathfunc::min {*}$ys] - round(0.54 * $dbu)}] [expr {[tcl::mathfunc::max {*}$ys] + round(0.54 * $dbu)}]]
}

# clock buffers, inverters and gates in a window move to the nearest free sites outside every window, within
# 6 um and 8 rows; the sinks stay, so the tree keeps its structure
proc clock_cell {inst} {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
    return 0
  }
  set clocked 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getSigType] eq "CLOCK"} {
      set clocked 1
    } elseif {[$iterm isOutputSignal]} {
      return 0
    }
  }
  return $clocked
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set occupied [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![[$inst getMaster] isBlock] && [$box getDY] == $row_height} {
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set reach_x [expr {6 * $dbu}]
set reach_y [expr {8 * $row_height}]
set respread {}
foreach window $windows {
  lassign $window window_left window_right window_bottom window_top
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] <= $window_left || [$box xMin] >= $window_right || [$box yMax] <= $window_bottom
        || [$box yMin] >= $window_top || [lsearch -exact $respread $inst] >= 0 || ![clock_cell $inst]} {
      continue
    }
    set width [$box getDX]
    set from_x [$box xMin]
    set from_y [$box yMin]
    set best {}
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      set row_y [$row_box yMin]
      if {abs($row_y - $from_y) > $reach_y} {
        continue
      }
      set site [[$row getSite] getWidth]
      set origin [$row_box xMin]
      set taken {}
      if {[dict exists $occupied $row_y]} {
        set taken [dict get $occupied $row_y]
      }
      foreach other $windows {
        lassign $other left right bottom top
        if {$row_y < $top && $row_y + $row_height > $bottom} {
          lappend taken [list $left $right]
        }
      }
      set start $origin
      set end [$row_box xMax]
      set gaps {}
      foreach interval [lsort -integer -index 0 $taken] {
        lassign $interval left right
        if {$right <= $origin || $left >= $end} {
          continue
        }
        if {$left > $start} {
          lappend gaps [list $start $left]
        }
        set start [expr {max($start, $right)}]
      }
      lappend gaps [list $start $end]
      foreach gap $gaps {
        lassign $gap left right
        set low [expr {$origin + int(ceil(double($left - $origin) / $site)) * $site}]
        set high [expr {$origin + int(floor(double($right - $width - $origin) / $site)) * $site}]
        if {$low > $high} {
          continue
        }
        set x [expr {min(max($origin + round(double($from_x - $origin) / $site) * $site, $low), $high)}]
        set distance [expr {abs($x - $from_x) + abs($row_y - $from_y)}]
        if {abs($x - $from_x) <= $reach_x && ($best eq "" || $distance < [lindex $best 0])} {
          set best [list $distance $x $row_y [$row getOrient]]
        }
      }
    }
    if {$best eq ""} {
      puts $report "no free site for [$inst getName] outside the hot spots' windows"
      continue
    }
    lassign $best distance x y orient
    dict lappend occupied $y [list $x [expr {$x + $width}]]
    $inst setOrient $orient
    $inst setLocation $x $y
    lappend respread $inst
  }
}

# repair on the sign-off parasitics, with ECO_MARGIN_PS as both the hold margin and the setup that a hold
# buffer must leave
if {[info exists ::env(ECO_MARGIN_PS)]} {
  set hold_margin $::env(ECO_MARGIN_PS)
  set hold_setup_margin $::env(ECO_MARGIN_PS)
}
repair_clock_sinks $clock_sink_slew_limit $report
repair_extracted

# legalize the new and resized cells, and the moved clock cells, around the rest
legalize_changed $cells_before $respread

foreach inst $respread {
  lassign [lindex [dict get $cells_before [$inst getName]] 1] from_x from_y
  lassign [$inst getLocation] x y
  set box [$inst getBBox]
  set inside 0
  foreach window $windows {
    lassign $window left right bottom top
    if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top} {
      set inside 1
    }
  }
  set line [format "moved %s (%s) from (%.3f, %.3f) to (%.3f, %.3f) um%s" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($from_x) / $dbu}] [expr {double($from_y) / $dbu}] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    [expr {$inside ? ", still in a hot spot's window" : ""}]]
  puts $line
  puts $report $line
}
puts $report "clock cells moved [llength $respread]"

# the changed cells are counted, but the wires near them stay: the router rips up a neighbour only where its
# markers call for it, and on release run 54 the regions around 45 cells took out 755 unchanged nets, 35 of them
# clock nets
changed_regions $cells_before $report
set regions {}

# supply straps over the hot points
set hot_points {}
foreach cluster $hot_spots {
  foreach point $cluster {
    lappend hot_points [list [expr {round([lindex $point 1] * $dbu)}] [expr {round([lindex $point 2] * $dbu)}]]
  }
}
if {![llength $hot_points]} {
  puts $report "straps added 0"
} else {
  # existing M5 straps and M6 straps, in dbu
  set straps {}
  set rows {}
  foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [[$box getTechLayer] getName]
        if {$layer eq "M5" && [$box getDY] > [$box getDX]} {
          lappend straps [list $net [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        } elseif {$layer eq "M6" && [$box getDX] > [$box getDY]} {
          lappend rows [list $net [$box yMin] [$box yMax]]
        }
      }
    }
  }

  # width and spacing of the existing pairs
  lassign [lsearch -inline -index 0 $straps VDD] net x_min x_max
  set width [expr {$x_max - $x_min}]
  set spacing {}
  foreach strap $straps {
    lassign $strap net other_min other_max
    if {$net eq "VSS"} {
      set gap [expr {max($other_min - $x_max, $x_min - $other_max)}]
      if {$gap > 0 && ($spacing eq "" || $gap < $spacing)} {
        set spacing $gap
      }
    }
  }

  # a new pair keeps 0.1 um from the macro keepouts and from the straps beside it
  set clearance [expr {round(0.1 * $dbu)}]
  set half [expr {$width + $spacing / 2}]
  set reach [expr {$half + $clearance}]
  set halo [expr {round($macro_keepout * $dbu)}]
  set keepouts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}] \
        [expr {[$box yMin] - $halo}] [expr {[$box yMax] + $halo}]]
    }
  }

  # one new pair halfway between the VDD straps on either side of a hot point, within the room that the
  # macros leave at its height
  set core [$block getCoreArea]
  set columns [dict create]
  set crowded 0
  foreach point $hot_points {
    lassign $point x y
    set low [$core xMin]
    set high [$core xMax]
    foreach keepout $keepouts {
      lassign $keepout keep_left keep_right keep_bottom keep_top
      if {$y < $keep_bottom || $y > $keep_top} {
        continue
      }
      if {$keep_right <= $x} {
        set low [expr {max($low, $keep_right)}]
      } elseif {$keep_left >= $x} {
        set high [expr {min($high, $keep_left)}]
      } else {
        set high $low
      }
    }
    set left $low
    set right $high
    foreach strap $straps {
      lassign $strap net x_min x_max y_min y_max
      set center [expr {($x_min + $x_max) / 2}]
      if {$net ne "VDD" || $y < $y_min || $y > $y_max || $center < $low || $center > $high} {
        continue
      }
      if {$center <= $x} {
        set left [expr {max($left, $center)}]
      } else {
        set right [expr {min($right, $center)}]
      }
    }
    set center [expr {min(max(($left + $right) / 2, $low + $reach), $high - $reach)}]
    set room [expr {$center - $reach >= $low}]
    foreach strap $straps {
      lassign $strap net x_min x_max y_min y_max
      if {$y >= $y_min && $y <= $y_max && $x_max > $center - $reach && $x_min < $center + $reach} {
        set room 0
      }
    }
    if {$room} {
      dict lappend columns $center $y
    } else {
      incr crowded
    }
  }
  if {$crowded} {
    puts $report "$crowded hot points have no room for another strap pair"
  }

  # each new pair runs from the M6 pair below its hot points to the pair above, so that both of its straps meet
  # an M6 strap of their own net at either end, and stops at the macro keepouts
  set spans {}
  dict for {center ys} $columns {
    set low [tcl::mathfunc::min {*}$ys]
    set high [tcl::mathfunc::max {*}$ys]
    set bottom [$core yMax]
    set top [$core yMin]
    foreach net {VDD VSS} {
      set below [$core yMin]
      set above [$core yMax]
      foreach row $rows {
        lassign $row row_net y_min y_max
        if {$row_net ne $net} {
          continue
        }
        if {$y_min <= $low} {
          set below [expr {max($below, $y_min)}]
        }
        if {$y_max >= $high} {
          set above [expr {min($above, $y_max)}]
        }
      }
      set bottom [expr {min($bottom, $below)}]
      set top [expr {max($top, $above)}]
    }
    set pieces [list [list $bottom $top]]
    foreach keepout $keepouts {
      lassign $keepout keep_left keep_right keep_bottom keep_top
      if {$keep_right < $center - $reach || $keep_left > $center + $reach} {
        continue
      }
      set cut {}
      foreach piece $pieces {
        lassign $piece y_min y_max
        if {$keep_top < $y_min || $keep_bottom > $y_max} {
          lappend cut $piece
          continue
        }
        if {$keep_bottom > $y_min} {
          lappend cut [list $y_min $keep_bottom]
        }
        if {$keep_top < $y_max} {
          lappend cut [list $keep_top $y_max]
        }
      }
      set pieces $cut
    }
    foreach piece $pieces {
      lassign $piece y_min y_max
      foreach y $ys {
        if {$y >= $y_min && $y <= $y_max} {
          lappend spans [list $center $y_min $y_max]
          break
        }
      }
    }
  }

  if {![llength $spans]} {
    puts "no supply straps added: no hot point has room for a strap pair"
    puts $report "straps added 0"
  } else {
    set existing [dict create]
    foreach net {VDD VSS} {
      foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
          dict set existing [$box getId] 1
        }
      }
    }

    set_voltage_domain -name CORE -power VDD -ground VSS
    define_pdn_grid -name eco -voltage_domains CORE
    foreach center [lsort -unique -integer [lmap span $spans {lindex $span 0}]] {
      set offset [expr {double($center - [$core xMin] - ($width + $spacing) / 2) / $dbu}]
      add_pdn_stripe -grid eco -layer M5 -width [expr {double($width) / $dbu}] \
        -spacing [expr {double($spacing) / $dbu}] -pitch [expr {double([$core xMax] - [$core xMin]) / $dbu}] \
        -offset $offset -number_of_straps 1
    }
    add_pdn_connect -grid eco -layers {M2 M5}
    add_pdn_connect -grid eco -layers {M5 M6}
    pdngen -dont_add_pins

    # pdngen draws each pair across the core, so the straps are cut to their spans, and the vias and pads
    # outside the spans go
    set added_shapes 0
    set landings [dict create]
    foreach net {VDD VSS} {
      foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
          if {[dict exists $existing [$box getId]]} {
            continue
          }
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
          if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} {
            set inside {}
            foreach span $spans {
              lassign $span center y_min y_max
              if {abs($x - $center) <= $half && $y >= $y_min && $y <= $y_max} {
                set inside $span
              }
            }
            if {$inside ne ""} {
              incr added_shapes
              if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                  set via [$box getBlockVia]
                }
                dict incr landings "$inside $net [[$via getBottomLayer] getName]"
              }
            } else {
              odb::dbSBox_destroy $box
            }
            continue
          }
          set layer [$box getTechLayer]
          set type [$box getWireShapeType]
          set left [$box xMin]
          set right [$box xMax]
          set bottom [$box yMin]
          set top [$box yMax]
          odb::dbSBox_destroy $box
          foreach span $spans {
            lassign $span center y_min y_max
            if {abs($x - $center) <= $half && $top > $y_min && $bottom < $y_max} {
              odb::dbSBox_create $wire $layer $left [expr {max($bottom, $y_min)}] $right [expr {min($top, $y_max)}] \
                $type
              incr added_shapes
            }
          }
        }
      }
    }
    foreach net {VDD VSS} {
      check_power_grid -net $net
    }

    # wires on M1 and M2 pass under the new stacks, which land on the rails
    puts $report "straps added [llength $spans], shapes $added_shapes"
    foreach span $spans {
      lassign $span center y_min y_max
      lappend regions [list [expr {$center - $reach}] [expr {$center + $reach}] \
        [expr {$y_min - $clearance}] [expr {$y_max + $clearance}] 1]
      set counts {}
      foreach net {VDD VSS} {
        foreach {layer target} {M2 rails M5 M6} {
          set key "$span $net $layer"
          lappend counts "$net [expr {[dict exists $landings $key] ? [dict get $landings $key] : 0}] to $target"
        }
      }
      puts $report [format "strap pair at x %.3f um, y %.3f to %.3f um, vias %s" \
        [expr {double($center) / $dbu}] [expr {double($y_min) / $dbu}] [expr {double($y_max) / $dbu}] \
        [join $counts ", "]]
    }
  }
}

# markers of the rules that the sign-off run judged failing, from its report and the deck's marker list
proc deck_markers {signoff_out} {
  set report_file [file join $signoff_out report.json]
  set marker_file [file join $signoff_out drc violations.txt]
  if {![file exists $report_file]} {
    error "no sign-off report $report_file"
  }
  set channel [open $report_file]
  set text [read $channel]
  close $channel
  if {![regexp {"drc": \{\s*"status": "(\w+)"} $text -> drc_status]} {
    error "$report_file has no drc check"
  }
  set rules [regexp -all -inline {"name": "rule/([^"]+)",\s*"status": "fail"} $text]
  set rules [lmap {match rule} $rules {set rule}]
  if {$drc_status eq "fail" && ![llength $rules]} {
    error "$report_file fails drc on no rule that the ECO can read"
  }
  if {![llength $rules]} {
    return {}
  }
  set channel [open $marker_file]
  set markers {}
  foreach line [split [read $channel] \n] {
    if {[llength $line] == 5 && [lindex $line 0] in $rules} {
      lappend markers $line
    }
  }
  close $channel
  foreach rule $rules {
    if {[lsearch -exact -index 0 $markers $rule] < 0} {
      error "no marker of $rule in $marker_file"
    }
  }
  return $markers
}

# markers of the sign-off deck in rules that the router does not know (a corner spacing of V1 cuts beside a rail's
# cut row, release run 66): the nets with shapes at a marker are routed again, with a keep-out on the marker's cut
# layer so that the router takes another access point; eco_route.tcl removes the keep-outs after routing
set keepouts {}
set markers [deck_markers $signoff_out]
foreach marker $markers {
  lassign $marker rule x_min y_min x_max y_max
  set box [list [expr {round(($x_min - 0.1) * $dbu)}] [expr {round(($x_max + 0.1) * $dbu)}] \
    [expr {round(($y_min - 0.1) * $dbu)}] [expr {round(($y_max + 0.1) * $dbu)}] 0]
  lappend regions $box
  set layer [[$block getTech] findLayer [lindex [split $rule .] 0]]
  if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
    set margin [expr {round(0.03 * $dbu)}]
    lappend keepouts [list [$layer getName] [expr {round($x_min * $dbu) - $margin}] \
      [expr {round($y_min * $dbu) - $margin}] [expr {round($x_max * $dbu) + $margin}] \
      [expr {round($y_max * $dbu) + $margin}]]
  }
  puts $report [format "deck marker %s at %.3f %.3f" $rule $x_min $y_min]
}
puts $report "deck markers [llength $markers], cut keep-outs [llength $keepouts]"
foreach keepout $keepouts {
  lassign $keepout layer_name x1 y1 x2 y2
  odb::dbObstruction_create $block [[$block getTech] findLayer $layer_name] $x1 $y1 $x2 $y2
}
set channel [open $eco_out/keepouts.txt w]
puts -nonewline $channel [join $keepouts \n]
close $channel

# nets to reroute: those whose pins changed or moved, those with wires near a new strap and those at a marker
unroute_changed $pins_before $regions $report

global_route -end_incremental -congestion_report_file $eco_out/congestion.rpt

# global routing also takes out the nets of every cell whose master was swapped, even back to its own, so the nets
# left without wires are counted again
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    incr unrouted
  }
}
puts $report "nets to route $unrouted"

close $report
write_db $eco_out/edited.odb
