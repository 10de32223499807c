# flat timing of the top with the four lanes' netlists and parasitics, one corner and mode a session
# env: CORNER (SS or FF), MODE (func or shift), LANE_OUT and TOP_OUT (sign-off output folders), REPORT
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set mode $::env(MODE)
set lane_out $::env(LANE_OUT)
set top_out $::env(TOP_OUT)
set report $::env(REPORT)
set corner_name [dict get {SS slow FF fast TT typical} $corner]

foreach flavour {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_2\[12\]????.lib*]] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

foreach needed [list $lane_out/layout/final.v $top_out/layout/final.v] {
  if {![file exists $needed]} {
    error "missing $needed"
  }
}
read_verilog $lane_out/layout/final.v
read_verilog $top_out/layout/final.v
link_design nolina_vrs

# parasitics of the top, then of each lane under its instance
set spefs [glob -nocomplain $top_out/parasitics/*$corner_name*.spef $top_out/parasitics/*$corner*.spef]
if {[llength $spefs] != 1} {
  error "expected one top SPEF for $corner in $top_out/parasitics, found: $spefs"
}
read_spef [lindex $spefs 0]
set lane_spefs [glob -nocomplain $lane_out/parasitics/*$corner_name*.spef $lane_out/parasitics/*$corner*.spef]
if {[llength $lane_spefs] != 1} {
  error "expected one lane SPEF for $corner in $lane_out/parasitics, found: $lane_spefs"
}
foreach lane {0 1 2 3} {
  read_spef -path u_lane$lane [lindex $lane_spefs 0]
}

set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc constraints/nolina_vrs.sdc

# the top's own sign-off holds its ports to their budgets, which count from its registers' mean clock; in the flat
# netlist that mean takes in the lanes' registers too and moves the ports' reference by up to 40 ps (release run 38),
# so paths that start or end at a data port are left to that sign-off
set data_inputs {}
foreach port [get_ports -filter "direction == input" *] {
  if {[get_full_name $port] ni {clk reg_clk}} {
    lappend data_inputs $port
  }
}
set_false_path -from $data_inputs
set_false_path -to [all_outputs]
if {[info exists ::env(FLAT_CASE)]} {
  source $::env(FLAT_CASE)
}

set channel [open $report w]
puts $channel "corner $corner mode $mode"
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
puts $channel [format "setup_worst_slack_ps %.1f" $setup]
puts $channel [format "hold_worst_slack_ps %.1f" $hold]

# every register's clock pin has a clock arrival in this mode: a clock gate whose clock arc the case analysis
# disables leaves its registers unclocked, and their paths drop out of both figures above without a word
set register_clocks [all_registers -edge_triggered -clock_pins]
set unclocked {}
foreach pin $register_clocks {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    lappend unclocked [get_full_name $pin]
  }
}
puts $channel [format "register_clock_pins %d without_arrival %d" [llength $register_clocks] [llength $unclocked]]
if {[llength $register_clocks] == 0 || [llength $unclocked]} {
  set message [format "%d of %d register clock pins without a clock arrival, %s among them" \
    [llength $unclocked] [llength $register_clocks] [lindex $unclocked 0]]
  puts $channel "FAIL $message"
  close $channel
  error $message
}

# worst path of each check, by its ends
foreach check {max min} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $check -group_path_count 1] {
    if {$worst eq "" || [$path_end slack] < [$worst slack]} {
      set worst $path_end
    }
  }
  set start [lindex [[$worst path] pins] end]
  foreach pin [[$worst path] pins] {
    if {[get_property $pin is_register_clock]} {
      set start $pin
      break
    }
  }
  puts $channel [format "worst_%s slack_ps %.1f from %s to %s" [dict get {max setup min hold} $check] \
    [expr {[$worst slack] * 1e12}] [get_full_name $start] [get_full_name [$worst pin]]]
}

# wakeup to select: each lane's worst path from its coverage pins into the top, with the clock arrival at both ends
set wakeup {}
foreach lane {0 1 2 3} {
  set path_ends [find_timing_paths -through [get_pins u_lane$lane/cov_groups*] -path_delay max -group_path_count 1]
  if {[llength $path_ends] == 0} {
    error "lane $lane: no wakeup path through u_lane$lane/cov_groups"
  }
  # one path a path group: the worst of them
  set path_end [lindex $path_ends 0]
  foreach candidate $path_ends {
    if {[$candidate slack] < [$path_end slack]} {
      set path_end $candidate
    }
  }
  # the path's pins run from the endpoint back through the launch register to the clock port
  set launch_pin ""
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin is_register_clock]} {
      set launch_pin $pin
      break
    }
  }
  if {$launch_pin eq ""} {
    error "lane $lane: the wakeup path has no launch register"
  }
  set capture_pin [get_pins -of_objects [[$path_end pin] instance] -filter is_register_clock]
  if {[llength $capture_pin] != 1} {
    error "lane $lane: the wakeup path ends at [get_full_name [$path_end pin]], not on a register"
  }
  set slack [expr {[$path_end slack] * 1e12}]
  lappend wakeup [list $lane $slack $launch_pin $capture_pin \
    [get_property $launch_pin arrival_max_rise] [get_property $capture_pin arrival_min_rise]]
}

# the specification bounds the nominal arrivals, since the derate on the unshared branches is part of the OCV budget
unset_timing_derate
set worst_difference 0.0
foreach path $wakeup {
  lassign $path lane slack launch_pin capture_pin launch_derated capture_derated
  set launch [get_property $launch_pin arrival_max_rise]
  set capture [get_property $capture_pin arrival_max_rise]
  foreach arrival [list $launch $capture $launch_derated $capture_derated] {
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      error "lane $lane: no clock arrival at an end of the wakeup path"
    }
  }
  set difference [expr {abs($capture - $launch)}]
  set worst_difference [expr {max($worst_difference, $difference)}]
  puts $channel [format "wakeup lane %d slack_ps %.1f launch_clock_ps %.1f capture_clock_ps %.1f derated %.1f %.1f from %s to %s" \
    $lane $slack $launch $capture $launch_derated $capture_derated [get_full_name $launch_pin] [get_full_name $capture_pin]]
}
puts $channel [format "wakeup_clock_difference_ps %.1f" $worst_difference]
set failures {}
if {$setup < 0.0} {
  lappend failures [format "setup slack %.1f ps" $setup]
}
if {$hold < 0.0} {
  lappend failures [format "hold slack %.1f ps" $hold]
}
if {$worst_difference > 30.0} {
  lappend failures [format "clock difference between a lane's wakeup register and the top's grant register %.1f ps, over 30" \
    $worst_difference]
}
puts $channel [expr {[llength $failures] ? "FAIL [join $failures {; }]" : "PASS"}]
close $channel
if {[llength $failures]} {
  error [join $failures \n]
}
