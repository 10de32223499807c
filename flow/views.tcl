source flow/load.tcl

# views are timed without a driver on the clock port, since the model would count it into every arc
set ::nolina_model_view 1
set ::clock_tree_built 1
read_db $out/final.odb
read_sdc constraints/$level.sdc
source $platform/setRC.tcl

file mkdir $out/views
extract_for_timing $out/views/${level}_$corner.spef
write_timing_model -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib

# setup and hold arcs of the inputs, in ps, from the worst derated path that each input edge starts
proc input_check_arcs {} {
  set arcs {}
  foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach {type min_max} {setup max hold min} {
        set worst ""
        foreach end [find_timing_paths -${edge}_from $port -path_delay $min_max] {
          if {![$end is_check] || [$end target_clk] eq "NULL"} {
            continue
          }
          if {$worst eq "" || [$end slack] < [$worst slack]} {
            set worst $end
          }
        }
        if {$worst eq ""} {
          continue
        }

        # measured from the input delay's edge, as write_timing_model measures its own arcs
        set inside [expr {[$worst data_arrival_time] - [[[$worst path] start_path] arrival]}]
        set clock [$worst target_clk_delay]
        set library_check [$worst margin]
        if {$type eq "setup"} {
          set arc [expr {$inside - $clock + $library_check}]
        } else {
          set arc [expr {$clock + $library_check - $inside}]
        }
        dict set arcs $name,$type,$edge [expr {$arc * 1e12}]
      }
    }
  }
  return $arcs
}

# the model's setup and hold values leave out the 5% derate of the paths inside the block, while the top derates
# only its own cells and wires, so each value is written again from this session's derated paths; an input that
# reaches no register check (a max delay alone) keeps the model's value
set arcs [input_check_arcs]
set kept {}
set channel [open $out/${level}_$corner.lib]
set lines [split [read $channel] "\n"]
close $channel
set pin ""
set type ""
set edge ""
set rewritten 0
set model {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set type ""
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set type ""
  } elseif {[regexp {timing_type : (setup|hold)_rising;} $line -> type]} {
  } elseif {[regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> edge]} {
  } elseif {$type ne "" && [regexp {^(\s*)values\("[-0-9.eE+]+"\);} $line -> indent]} {
    if {[dict exists $arcs $pin,$type,$edge]} {
      set line [format {%svalues("%.5f");} $indent [dict get $arcs $pin,$type,$edge]]
      incr rewritten
    } else {
      lappend kept "$pin $type $edge"
    }
  }
  lappend model $line
}
if {$rewritten + [llength $kept] != 2 * [llength [regexp -all -inline {timing_type : (?:setup|hold)_rising;} [join $lines "\n"]]]} {
  error "views: [expr {$rewritten + [llength $kept]}] check values read, expected two per setup and hold arc"
}
set channel [open $out/${level}_$corner.lib w]
puts -nonewline $channel [join $model "\n"]
close $channel
puts "views: $rewritten setup and hold values taken from derated paths, [llength $kept] kept: [join $kept {, }]"

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef

  # an L-shaped block obstructs its two legs alone, so that the register file can stand in the notch; the kit's
  # technology LEF has no OVERLAP layer, so the macro's SIZE stays the bounding box
  if {[info exists notch]} {
    lassign $notch notch_x1 notch_y1
    set channel [open $out/$level.lef]
    set lines [split [read $channel] "\n"]
    close $channel
    set rewritten {}
    set split 0
    foreach line $lines {
      if {[regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent x1 y1 x2 y2]
          && $x1 < $notch_x1 && $x2 > $notch_x1 && $y1 < $notch_y1 && $y2 > $notch_y1} {
        lappend rewritten [format "%sRECT %s %s %s %.3f ;" $indent $x1 $y1 $x2 $notch_y1]
        lappend rewritten [format "%sRECT %s %.3f %.3f %s ;" $indent $x1 $notch_y1 $notch_x1 $y2]
        incr split
      } else {
        lappend rewritten $line
      }
    }
    if {$split == 0} {
      error "views: no obstruction of $level.lef spans the notch's corner"
    }
    set channel [open $out/$level.lef w]
    puts -nonewline $channel [join $rewritten "\n"]
    close $channel
    puts "views: $split obstructions cut to the L"
  }
  write_verilog $out/views/$level.v
  file copy -force constraints/$level.sdc $out/views/$level.sdc
}
