# expect: constraint matches nothing
# a budget on a port that the lane does not have
set case_sdc {set_input_delay 100 -clock clk [get_ports wbx_valid]}
