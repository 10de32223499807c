# operand buffers in pairs, sorted by name so that each buffer's halves share a channel
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $macro_masters} {
    lappend macros [list [$inst getName] $inst]
  }
}
set macros [lsort -index 0 $macros]
if {[llength $macros] != 8} {
  error "expected 8 operand buffer macros, found [llength $macros]"
}

set master [[lindex $macros 0 1] getMaster]
set macro_width [microns [$master getWidth]]
set macro_height [microns [$master getHeight]]
set pair_width [expr {2 * $macro_width + $macro_channel}]
set slot_width [expr {($core_right - $core_left) / 4.0}]
set row_height 0.27
set macro_bottom [expr {$core_bottom + round((($core_top - $core_bottom - $macro_height) / 2.0) / $row_height) * $row_height}]

set pair_edges {}
for {set pair 0} {$pair < 4} {incr pair} {
  set center [expr {$core_left + ($pair + 0.5) * $slot_width}]
  set left [expr {$center - $pair_width / 2.0}]
  set right [expr {$center + $macro_channel / 2.0}]
  place_macro -macro_name [lindex $macros [expr {2 * $pair}] 0] -location [list $left $macro_bottom] -orientation MY
  place_macro -macro_name [lindex $macros [expr {2 * $pair + 1}] 0] -location [list $right $macro_bottom] -orientation R0
  lappend pair_edges $left [expr {$right + $macro_width}]
}

# keep-outs: the macro halo, and the strips behind the pairs that are too narrow for rows
set macro_top [expr {$macro_bottom + $macro_height}]
set strip_bottom [expr {$macro_bottom - $macro_keepout}]
set strip_top [expr {$macro_top + $macro_keepout}]
set edges [concat $core_left $pair_edges $core_right]
foreach {from to} $edges {
  create_blockage -region [list $from $strip_bottom $to $strip_top]
}

source flow/$level.pins.tcl
