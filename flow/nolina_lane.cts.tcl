
set detached [detach_clock_pins $macro_masters]
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $clock_buffers \
  -sink_clustering_enable -balance_levels -repair_clock_nets -apply_ndr none
hang_on_leaves $detached $report
