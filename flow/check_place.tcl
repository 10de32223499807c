source flow/load.tcl
set checkpoint $out/global_place.odb
if {[info exists ::env(CHECK_DB)]} {
  set checkpoint $::env(CHECK_DB)
}
read_db $checkpoint
set block [ord::get_db_block]
set faults {}

# a bad case for the check's own test: edits the database and may add constraints
set case_sdc {}
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}

# constraints that match nothing
# every get_* in the SDC is run through a wrapper that records an empty match, because read_sdc only warns
set empty_matches {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command original_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [original_COMMAND {*}$args]
    if {[llength $found] == 0} {
      lappend ::empty_matches "COMMAND $args"
    }
    return $found
  }]
}
read_sdc constraints/$level.sdc
eval $case_sdc
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command {}
  rename original_$command $command
}
foreach match $empty_matches {
  lappend faults "constraint matches nothing: $match"
}

# unconstrained endpoints
# check_setup prints nothing here, so the unconstrained path group is read instead; clock pins of macros show up in
# it with no check and are left out
sta::redirect_string_begin
report_checks -unconstrained -path_group unconstrained -format end -group_path_count 1000000
set unconstrained_text [sta::redirect_string_end]
foreach line [split $unconstrained_text \n] {
  if {![regexp {^(\S+) \((\S+)\)\s+INF} $line -> endpoint kind]} {
    continue
  }
  if {$kind ni {input output inout}} {
    set pin [get_pins $endpoint]
    if {[get_property $pin is_clock]} {
      continue
    }
  }
  lappend faults "unconstrained endpoint: $endpoint"
}

# macros: inside the core, on the manufacturing grid, fixed, no overlap
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro outside the core: $name"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend faults "macro off the manufacturing grid: $name"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro not fixed: $name ([$inst getPlacementStatus])"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend faults "macros overlap: [$first getName] [$second getName]"
    }
  }
}

# supply pins
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    set type [[$pin getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend faults "supply pin unconnected: [$inst getName]/[[$pin getMTerm] getName]"
    }
  }
}

set report $out/check_place.txt
if {[info exists ::env(CHECK_REPORT)]} {
  set report $::env(CHECK_REPORT)
}
set channel [open $report w]
foreach fault $faults {
  puts $channel "FAIL $fault"
}
puts $channel "[llength $faults] faults in $checkpoint"
close $channel
if {[llength $faults]} {
  puts [join [lrange $faults 0 20] \n]
  error "[llength $faults] placement faults, see $report"
}
puts "placement check clean: $checkpoint"
