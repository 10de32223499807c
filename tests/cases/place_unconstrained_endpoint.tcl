# expect: unconstrained endpoint
# one operand output loses its budget
set case_sdc {unset_output_delay -clock clk [get_ports {opd_a[5]}]}
