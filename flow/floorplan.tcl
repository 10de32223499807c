source flow/load.tcl

read_verilog $out/synth.v
link_design $::env(TOP)
read_sdc constraints/$level.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  return [expr {double($value) / $::dbu}]
}
proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}
proc box_um {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# rows give way to a region: each row that crosses it keeps the whole sites on either side
proc carve_rows {region} {
  lassign $region x1 y1 x2 y2
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    lassign [box_um [$row getBBox]] row_x1 row_y1 row_x2 row_y2
    if {$row_y2 <= $y1 + 1e-6 || $row_y1 >= $y2 - 1e-6 || $row_x2 <= $x1 + 1e-6 || $row_x1 >= $x2 - 1e-6} {
      continue
    }
    set site [$row getSite]
    set spacing [$row getSpacing]
    set name [$row getName]
    lassign [$row getOrigin] origin_x origin_y
    set orient [$row getOrient]
    set sites [$row getSiteCount]
    odb::dbRow_destroy $row
    set west [expr {max(0, ([dbu $x1] - $origin_x) / $spacing)}]
    if {$west > 0} {
      odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL [expr {min($west, $sites)}] $spacing
    }
    set skip [expr {([dbu $x2] - $origin_x + $spacing - 1) / $spacing}]
    if {$skip < $sites} {
      odb::dbRow_create $block ${name}_east $site [expr {$origin_x + $skip * $spacing}] $origin_y $orient HORIZONTAL \
        [expr {$sites - $skip}] $spacing
    }
  }
}

# die and rows
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]

# macros, pins and level blockages
source flow/$level.floorplan.tcl

# taps and short rows
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_keepout -halo_width_y $macro_keepout -row_min_width 2.0

# utilization over the core
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
if {[info exists notch]} {
  lassign $notch x1 y1 x2 y2
  set core_area [expr {$core_area - ($x2 - $x1) * ($y2 - $y1)}]
}
puts [format "floorplan utilization %.1f%% of %.0f um2" [expr {100.0 * $used / $core_area}] $core_area]

write_db $out/floorplan.odb
