# clock insertion delay and skew of a routed level at one corner, against the specification's clock targets
# env: CLOCK_DB (routed database), CLOCK_REPORT (report to write), CORNER, and CLOCK_CASE (a bad case to apply)
source flow/load.tcl
set ::clock_tree_built 1
read_db $::env(CLOCK_DB)
read_sdc constraints/$level.sdc
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
if {[info exists ::env(CLOCK_CASE)]} {
  source $::env(CLOCK_CASE)
}
file mkdir [file dirname $::env(CLOCK_REPORT)]
extract_for_timing $::env(CLOCK_REPORT).spef

set report [open $::env(CLOCK_REPORT).partial w]
source scripts/verdict.tcl
source flow/clock.tcl
puts $report "level $level corner $corner"


proc spread {values} {
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

# scan flops on clk
set registers [clock_registers]
set register_arrivals [clock_arrivals $registers]
set insertion [mean $register_arrivals]
set latest [tcl::mathfunc::max {*}$register_arrivals]
set skew [spread $register_arrivals]
puts $report [format "registers %d insertion_ps %.1f latest_ps %.1f skew_ps %.1f" [llength $registers] $insertion $latest $skew]

# cells between the clock port and each register, and the cells on the way to the latest one
proc tree_cells {register} {
  set cells {}
  set inst [sta::sta_to_db_inst [get_cells -of_objects $register]]
  set net [[$inst findITerm CLK] getNet]
  while {[llength $cells] < 64} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return $cells
    }
    set cells [linsert $cells 0 [[$driver getMaster] getName]]
    set input ""
    foreach pin_name {A CLK} {
      set iterm [$driver findITerm $pin_name]
      if {$iterm ne "NULL"} {
        set input $iterm
        break
      }
    }
    if {$input eq ""} {
      error "[$driver getName] on the clock tree has no A or CLK input"
    }
    set net [$input getNet]
  }
  error "clock tree of [get_full_name $register] is deeper than 64 cells"
}

set depths [dict create]
foreach register $registers {
  dict incr depths [llength [tree_cells $register]]
}
foreach depth [lsort -integer [dict keys $depths]] {
  puts $report [format "tree_cells %d registers %d" $depth [dict get $depths $depth]]
}
set latest_register [lindex $registers [lsearch -exact -real $register_arrivals $latest]]
puts $report "latest [get_full_name $latest_register] through [join [tree_cells $latest_register] { }]"

if {$level eq "nolina_lane"} {
  verdict insertion [expr {$latest <= $lane_insertion_limit}] \
    [format "%.1f ps at the latest of %d registers, limit %.0f" $latest [llength $registers] $lane_insertion_limit]
  verdict skew [expr {$skew <= $lane_skew_limit}] [format "%.1f ps between registers, limit %.0f" $skew $lane_skew_limit]
} else {
  set lane_insertion [lane_insertion $lane_dir $corner]
  set lane_pins [lane_clock_pins]
  set lane_arrivals [clock_arrivals $lane_pins]
  foreach pin $lane_pins arrival $lane_arrivals {
    puts $report [format "lane pin %s arrival_ps %.1f" [get_full_name $pin] $arrival]
  }
  set lane_registers [expr {[mean $lane_arrivals] + $lane_insertion}]
  puts $report [format "lane_insertion_ps %.1f lane_registers_ps %.1f" $lane_insertion $lane_registers]
  verdict trunk [expr {[spread $lane_arrivals] <= $trunk_spread_limit}] \
    [format "lane clock pins within %.1f ps of each other, limit %.0f" [spread $lane_arrivals] $trunk_spread_limit]
  set gap [expr {$insertion - $lane_registers}]
  verdict balance [expr {abs($gap) <= $balance_limit}] \
    [format "top registers %.1f ps, lane registers %.1f ps, apart by %.1f, limit %.0f" \
      $insertion $lane_registers $gap $balance_limit]
}

close $report
file rename -force $::env(CLOCK_REPORT).partial $::env(CLOCK_REPORT)
if {$failures} {
  error "$failures clock targets missed"
}
