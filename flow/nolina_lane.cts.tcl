
set detached [detach_clock_pins $macro_masters]

# the tree builder's own choice clustered 8 registers on a BUFx8 or BUFx12 and balanced with 225 dummy loads, 2.8 mW
# in the virus window on the flow's estimate; clusters of up to 20 within 40 um on BUFx4 and BUFx8 bring it to 1.6 mW
# at the same latency and skew
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 -balance_levels \
  -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# the macros are clocked a level above the register leaves, because the write registers launch their data, address
# and mask into the macros' 50 ps hold window, and at the leaves' depth every bit took two or three hold buffers
hang_on_leaves $detached $report 1

# a buffer beside the pin takes the roots' load off the port, so that the roots see a sharp edge; the lane's
# latest register was 266 ps behind the pin, 63 ps of it in the port net and the first root (release run 24)
set port_net [[$block findBTerm clk] getNet]
set dbu [$block getDbUnitsPerMicron]
set root_net [clock_net clk_root]
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $root_net
}
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
add_buffer clkbuf_port [expr {double([$pin_box xMin]) / $dbu}] [expr {double([$pin_box yMin]) / $dbu - 1.5}] \
  $port_net $root_net
global_connect
