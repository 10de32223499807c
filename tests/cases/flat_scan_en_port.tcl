# scan_en held at 1 on the port, as the constraints did before release 1.2's shift mode: every clock gate's SE pin
# is then constant and the timer leaves the gated registers without a clock arrival
set_case_analysis 1 [get_ports scan_en]
