source flow/load.tcl
open_stage $out/global_place.odb

set block [ord::get_db_block]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $pin connect $net
  }
  return $net
}

proc port_net {name} {
  set port [[ord::get_db_block] findBTerm $name]
  if {$port eq "NULL"} {
    error "no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $port connect $net
  }
  return $net
}

# a synchronizer's first stage feeds its second stage alone, so the two go into the chain as one unit
proc sync_partner {flop} {
  set loads [lindex [loads_through_buffers [[$flop findITerm QN] getNet]] 0]
  set load [lindex $loads 0]
  if {[llength $loads] != 1 || [[$load getMTerm] getName] ne "D" || ![string match SDFH* [[[$load getInst] getMaster] getName]]} {
    error "synchronizer stage [$flop getName] does not feed exactly one flop"
  }
  return [$load getInst]
}

set report [open $out/scan_chains.txt w]
foreach {clock first_port chains} $scan_chains {
  set flops {}
  foreach register [all_registers -clock [get_clocks $clock] -edge_triggered] {
    set inst [sta::sta_to_db_inst $register]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }

  set firsts {}
  foreach flop $flops {
    if {[string match $sync_first_stage [$flop getName]]} {
      dict set firsts [$flop getName] [sync_partner $flop]
    }
  }
  set partners [dict values $firsts]
  set units {}
  foreach flop $flops {
    if {$flop in $partners} {
      continue
    }
    set members [list $flop]
    if {[dict exists $firsts [$flop getName]]} {
      lappend members [dict get $firsts [$flop getName]]
    }
    lappend units [concat [center $flop] [list $members]]
  }

  # strips of equal flop count from west to east
  set units [lsort -integer -index 0 $units]
  set total [llength $flops]
  set groups {}
  set group {}
  set count 0
  set chain 0
  foreach unit $units {
    lappend group $unit
    incr count [llength [lindex $unit 2]]
    if {$chain < $chains - 1 && $count >= round(($chain + 1) * double($total) / $chains)} {
      lappend groups $group
      set group {}
      incr chain
    }
  }
  lappend groups $group
  if {[llength $groups] != $chains} {
    error "$clock: [llength $groups] chains for $chains ports"
  }

  for {set chain 0} {$chain < $chains} {incr chain} {
    # down the west half of the strip and up the east half, so both ends face the north pins
    set group [lsort -integer -index 0 [lindex $groups $chain]]
    set half [expr {[llength $group] / 2}]
    set order [concat \
      [lsort -integer -decreasing -index 1 [lrange $group 0 [expr {$half - 1}]]] \
      [lsort -integer -index 1 [lrange $group $half end]]]

    # the last flop drives the scan output alone
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
      set last [lindex $order $index 2 end]
      if {[[output_net $last] getBTerms] eq ""} {
        break
      }
    }
    if {$index < 0} {
      error "$clock chain $chain: every flop drives a port"
    }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

    set sequence {}
    foreach unit $order {
      lappend sequence {*}[lindex $unit 2]
    }

    set port [expr {$first_port + $chain}]
    set previous [port_net "scan_in\[$port\]"]
    foreach flop $sequence {
      set pin [$flop findITerm SI]
      $pin disconnect
      $pin connect $previous
      set previous [output_net $flop]
    }
    set scan_out [$block findBTerm "scan_out\[$port\]"]
    $scan_out disconnect
    $scan_out connect $previous
    puts $report "$clock $port [llength $sequence] [[lindex $sequence 0] getName] [[lindex $sequence end] getName]"
  }
}
close $report

# ties and port buffers left without loads
# synthesis buffered the tied scan outputs, so the buffer and then its tie lose their only load here
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && [$pin isOutputSignal]} {
        if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
          odb::dbInst_destroy $inst
          odb::dbNet_destroy $net
          set removed 1
        }
        break
      }
    }
  }
}

write_db $out/stitch.odb
