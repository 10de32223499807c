# expect: FAIL utilization
# level: nolina_lane
# decap cells stacked onto the core until cells, taps and macros cover too much of it
set block [ord::get_db_block]
set master [[ord::get_db] findMaster DECAPx10_ASAP7_75t_L]
set core [$block getCoreArea]
for {set index 0} {$index < 6000} {incr index} {
  set inst [odb::dbInst_create $block $master case_decap_$index]
  $inst setLocation [$core xMin] [$core yMin]
  $inst setPlacementStatus PLACED
}
