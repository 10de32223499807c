# the top's abstract obstructs both legs of the L on every layer it obstructs, and nothing of the notch
set lef_path [lindex $argv 0]
set report_path [lindex $argv 1]
set platform $::env(FLOW_HOME)/platforms/asap7
set corner SS
source flow/nolina_vrs.tcl
lassign $notch notch_x1 notch_y1 notch_x2 notch_y2

set report [open $report_path w]
source scripts/verdict.tcl

if {![file readable $lef_path]} {
  verdict abstract 0 "$lef_path is missing"
  exit 1
}
set channel [open $lef_path]
set lines [split [read $channel] "\n"]
close $channel

# obstruction rectangles by layer
set size ""
set in_obs 0
set layer ""
set rects [dict create]
set unread {}
foreach line $lines {
  set text [string trim $line]
  if {[regexp {^SIZE\s+(\S+)\s+BY\s+(\S+)\s*;$} $text -> width height]} {
    set size [list $width $height]
  } elseif {$text eq "OBS"} {
    set in_obs 1
  } elseif {$in_obs && $text eq "END"} {
    set in_obs 0
  } elseif {$in_obs && [regexp {^LAYER\s+(\S+)\s*;$} $text -> layer]} {
    dict set rects $layer {}
  } elseif {$in_obs && [regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;$} $text -> x1 y1 x2 y2]} {
    dict lappend rects $layer [list $x1 $y1 $x2 $y2]
  } elseif {$in_obs && $text ne ""} {
    lappend unread $text
  }
}
verdict read [expr {$size ne "" && [dict size $rects] > 0 && ![llength $unread]}] \
  "size [join $size { by }], [dict size $rects] obstructed layers, [llength $unread] unread lines [lrange $unread 0 2]"
if {$size eq "" || [dict size $rects] == 0 || [llength $unread]} {
  exit 1
}

# the two legs that each layer must cover, within the manufacturing grid
lassign $size width height
set legs [list [list 0 0 $width $notch_y1] [list 0 $notch_y1 $notch_x1 $height]]
set tolerance 0.001
proc covers {rect box} {
  lassign $rect x1 y1 x2 y2
  lassign $box bx1 by1 bx2 by2
  return [expr {$x1 <= $bx1 + $::tolerance && $y1 <= $by1 + $::tolerance && $x2 >= $bx2 - $::tolerance
    && $y2 >= $by2 - $::tolerance}]
}

set into_notch {}
set uncovered {}
dict for {layer list} $rects {
  foreach rect $list {
    lassign $rect x1 y1 x2 y2
    set overlap_x [expr {min($x2, $notch_x2) - max($x1, $notch_x1)}]
    set overlap_y [expr {min($y2, $notch_y2) - max($y1, $notch_y1)}]
    if {$overlap_x > $tolerance && $overlap_y > $tolerance} {
      lappend into_notch "$layer ($rect)"
    }
  }
  foreach leg $legs {
    set covered 0
    foreach rect $list {
      if {[covers $rect $leg]} {
        set covered 1
      }
    }
    if {!$covered} {
      lappend uncovered "$layer ($leg)"
    }
  }
}
verdict notch [expr {![llength $into_notch]}] \
  "[llength $into_notch] obstructions reach into the notch ($notch), first [lindex $into_notch 0]"
verdict legs [expr {![llength $uncovered]}] \
  "[llength $uncovered] layers leave part of a leg free, first [lindex $uncovered 0]"
close $report
exit [expr {$failures > 0}]
