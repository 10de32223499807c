# the trunk's two arms take whatever layers the detailed router gives them, and the global router's estimate does
# not see it: on one build the west lanes' clock pins came 28 ps after the east lanes'. On the extracted wires, the
# six trunk buffers below the root each take the flavour (same footprint, no new wiring) that together bring the
# four pins closest at the worse of SS and FF.
# Then the balance chain between the port and the top's register tree takes flavours too, so that the top's
# registers come closest to the lanes' registers at the worse of SS and FF: the tree step balances on placement
# estimates in BUFx4 steps of about 25 ps, and routing moved the top's registers 20 ps (run 41: 31.5 ps after the
# lanes' middle at SS, 12.2 at FF).
# Extraction drops the router's patches from the database in memory, so one session measures and chooses
# (ROUTE_STEP=choose, writing clock_flavours.txt) and a second applies the choice to the routed database (apply).
source flow/load_corners.tcl
source flow/repair.tcl
source flow/clock.tcl
open_routed_stage $out/routed.odb
set block [ord::get_db_block]
set choice_file $out/clock_flavours.txt

proc set_flavour {names flavour} {
  foreach name $names {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      error "no trunk buffer $name"
    }
    set master_name [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] _ASAP7_75t_$flavour]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "no master $master_name for $name"
    }
    if {$master ne [$inst getMaster]} {
      $inst swapMaster $master
    }
  }
}

set groups {clkbuf_trunk_west clkbuf_trunk_east clkbuf_lane_0 clkbuf_lane_1 clkbuf_lane_2 clkbuf_lane_3}

# the balance chain's buffers, in the order of the tree step that added them
set chain {}
for {set step 0} {[$block findInst clkbuf_balance_$step] ne "NULL"} {incr step} {
  lappend chain clkbuf_balance_$step
}

if {$::env(ROUTE_STEP) eq "choose"} {
  # the session holds SS and FF, so the latest arrival at a pin is the SS one and the earliest the FF one
  proc lane_pin_arrivals {property} {
    set arrivals {}
    foreach lane {0 1 2 3} {
      set arrival [get_property [get_pins u_lane$lane/clk] $property]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        error "u_lane$lane/clk has no clock arrival"
      }
      lappend arrivals $arrival
    }
    return $arrivals
  }

  proc spread {values} {
    return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  }

  proc report_pins {report label} {
    foreach corner {SS FF} property {arrival_max_rise arrival_min_rise} {
      set arrivals [lane_pin_arrivals $property]
      puts $report [format "lane clock pins %s (%s): %s ps, spread %.1f ps" $label $corner \
        [lmap a $arrivals {format %.1f $a}] [spread $arrivals]]
    }
  }

  extract_like_signoff $out/clock_flavours.spef
  read_spef $out/clock_flavours.spef
  set report [open $out/clock_flavours_report.txt w]
  report_pins $report before

  # every combination of flavours: the smallest spread at the worse corner, and the fewest changes among choices
  # within half a ps of it
  set flavours {L SL R}
  set best [list inf 0 {}]
  for {set index 0} {$index < [llength $flavours] ** [llength $groups]} {incr index} {
    set choice {}
    set rest $index
    foreach group $groups {
      lappend choice [lindex $flavours [expr {$rest % [llength $flavours]}]]
      set rest [expr {$rest / [llength $flavours]}]
    }
    foreach group $groups flavour $choice {
      set_flavour $group $flavour
    }
    set trial [expr {max([spread [lane_pin_arrivals arrival_max_rise]], \
      [spread [lane_pin_arrivals arrival_min_rise]])}]
    set changes [llength [lsearch -all -not -exact $choice L]]
    if {$trial < [lindex $best 0] - 0.5 || (abs($trial - [lindex $best 0]) <= 0.5 && $changes < [lindex $best 1])} {
      set best [list $trial $changes $choice]
    }
  }
  foreach group $groups flavour [lindex $best 2] {
    set_flavour $group $flavour
  }
  puts $report [format "flavours of %s: %s" $groups [lindex $best 2]]
  report_pins $report after
  set trunk_choice [lindex $best 2]

  # top registers less lanes' registers at SS (latest arrivals) and FF (earliest); the clock report measures late
  # arrivals at each corner, so the session's early arrivals, which are FF's, take the late derate from here on
  set_timing_derate -early 1.05 -cell_delay
  set_timing_derate -early 1.05 -net_delay
  set registers [clock_registers]
  set lane_pins [lane_clock_pins]
  set insertion_ss [lane_insertion $lane_dir SS]
  set insertion_ff [lane_insertion $lane_dir FF]
  proc balance_gaps {} {
    upvar registers registers lane_pins lane_pins insertion_ss insertion_ss insertion_ff insertion_ff
    return [list \
      [expr {[mean [clock_arrivals $registers arrival_max_rise]] - [mean [clock_arrivals $lane_pins arrival_max_rise]] \
        - $insertion_ss}] \
      [expr {[mean [clock_arrivals $registers arrival_min_rise]] - [mean [clock_arrivals $lane_pins arrival_min_rise]] \
        - $insertion_ff}]]
  }
  proc report_gaps {report label gaps} {
    puts $report [format "top registers less lane registers %s: %.1f ps at SS, %.1f ps at FF" $label {*}$gaps]
  }
  report_gaps $report before [balance_gaps]

  # the chain's buffers drive alike, so a choice is how many take SL, then R, the rest L; the smallest worse gap, and
  # the fewest changes among choices within half a ps of it
  set count [llength $chain]
  set best [list inf 0 {}]
  for {set fast 0} {$fast <= $count} {incr fast} {
    for {set slow 0} {$fast + $slow <= $count} {incr slow} {
      set choice [concat [lrepeat $fast SL] [lrepeat $slow R] [lrepeat [expr {$count - $fast - $slow}] L]]
      foreach name $chain flavour $choice {
        set_flavour $name $flavour
      }
      set trial [tcl::mathfunc::max {*}[lmap gap [balance_gaps] {expr {abs($gap)}}]]
      set changes [expr {$fast + $slow}]
      if {$trial < [lindex $best 0] - 0.5 || (abs($trial - [lindex $best 0]) <= 0.5 && $changes < [lindex $best 1])} {
        set best [list $trial $changes $choice]
      }
    }
  }
  set chain_choice [lindex $best 2]
  foreach name $chain flavour $chain_choice {
    set_flavour $name $flavour
  }
  puts $report [format "flavours of %s: %s" $chain $chain_choice]
  report_gaps $report after [balance_gaps]
  report_pins $report "after the chain"
  close $report
  set handle [open $choice_file w]
  puts $handle $trunk_choice
  puts $handle $chain_choice
  close $handle
} elseif {$::env(ROUTE_STEP) eq "apply"} {
  set handle [open $choice_file]
  lassign [split [string trim [read $handle]] \n] trunk_choice chain_choice
  close $handle
  if {[llength $trunk_choice] != [llength $groups] || [llength $chain_choice] != [llength $chain]} {
    error "$choice_file: expected [llength $groups] trunk and [llength $chain] chain flavours,\
      read '$trunk_choice' and '$chain_choice'"
  }
  foreach group $groups flavour $trunk_choice {
    set_flavour $group $flavour
  }
  foreach name $chain flavour $chain_choice {
    set_flavour $name $flavour
  }
  write_db $out/routed.odb
} else {
  error "ROUTE_STEP must be choose or apply"
}
