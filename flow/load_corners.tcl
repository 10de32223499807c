set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(OUT)
set level $::env(LEVEL)
set corners {SS FF}

source $platform/liberty_suppressions.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}

# slow and fast corners in one session, so that repair sees setup and hold where each binds
define_corners {*}$corners
foreach corner $corners {
  source flow/$level.tcl
  foreach flavour {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty -corner $corner \
        [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_2\[12\]????.lib*]] 0]
    }
  }
  foreach lib $macro_libs {
    read_liberty -corner $corner $lib
  }
}
foreach lef $macro_lefs {
  read_lef $lef
}
set corner [lindex $corners 0]

set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* SDFL* ICGx*DC*}
set hold_margin 10

# the port budgets count from the register nearest the mean clock arrival, which sign-off finds on extracted wires.
# Chosen before any parasitics, it was 28 ps late at SS in the top (run 51), so the constraints are read first with
# ideal clocks and no reference pin, and again with the reference once the stage's parasitics are in place. OpenSTA
# can't replace a delay that has a reference pin, so the second reading is the last.
proc open_checkpoint {checkpoint} {
  global platform level
  read_db $checkpoint
  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set ::clock_tree_built 0
  read_sdc constraints/$level.sdc
}

proc read_port_budgets {} {
  global level
  set ::clock_tree_built 1
  read_sdc constraints/$level.sdc
  set_dont_use [get_lib_cells $::dont_use]
}

proc open_routed_stage {checkpoint {parasitics {}}} {
  open_checkpoint $checkpoint
  uplevel #0 $parasitics
  read_port_budgets
}

proc timing_summary {label} {
  set lines {}
  foreach corner $::corners {
    set setup [sta::worst_slack -scene $corner -max]
    set hold [sta::worst_slack -scene $corner -min]
    lappend lines [format "%s %s setup %.1f ps hold %.1f ps" $label $corner $setup $hold]
  }
  set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
  lappend lines [format "%s tns %.1f ps" $label $tns]
  puts [join $lines \n]
  return $lines
}

# antennas and router markers after a detailed route, each a stop
proc check_route {folder} {
  set antennas [check_antennas -report_file $folder/route_antennas.txt]
  if {$antennas} {
    error "$antennas antenna violations after detailed routing"
  }
  set markers 0
  if {[file exists $folder/route_drc.rpt]} {
    set handle [open $folder/route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
  }
  puts "router markers: $markers"
  if {$markers} {
    write_db $folder/route_markers.odb
    error "$markers router markers, see $folder/route_drc.rpt"
  }
}

# fill in every flavour, since each row segment takes the implant of its neighbours, then the supplies again
proc fill_rows {} {
  set fillers {}
  foreach flavour {L R SL} {
    lappend fillers FILLERxp5_ASAP7_75t_$flavour FILLER_ASAP7_75t_$flavour
  }
  filler_placement $fillers
  check_placement
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
}
