set signoff_session 0
set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set signoff_session 1
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set signoff_session 1
  set mode $::env(SIGNOFF_MODE)
}
set period [dict get {func 1111 shift 10000} $mode]

# clk
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the operand buffer has a typical view only, so it gets 10% either way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# test pins by mode
# the flow reads this file without a mode and leaves both free, so that hold repair sees the shift paths too
if {$signoff_session && $mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}
if {$signoff_session && $mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
  # in shift mode scan_en is held at 1 on the scan flops' own SE pins rather than at the port: with SE at 1 the
  # timer (OpenSTA 3.1) takes the clock gate's statetable for a constant output and disables its CLK to GCLK arc,
  # which leaves every gated register unclocked in this mode; the gates' SE pins are left free, so each gate passes
  # the clock with the arcs that the functional mode times, as it does with scan_en at 1
  # a netlist before scan insertion (the top's early run on its synthesis netlist) has no scan flop to hold
  set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
  if {[llength $scan_flops]} {
    set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
  } else {
    puts "shift mode: no scan flops, so scan_en is held nowhere (a netlist before scan insertion)"
  }
}

# drivers and loads
# the abstract is written without a driver on clk, because the model would count it into every arc
set data_inputs [get_ports -filter "direction == input" {rst_n test_mode scan_* wba_* wbl_* alc_* isc_* bist_*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $data_inputs
if {![info exists ::nolina_model_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports clk]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set shift_budget [expr {0.4 * $period}]

if {$mode eq "func"} {
  # bus inputs
  # the top's registers launch them up to 17 ps before the lanes' mean arrival at FF, so the lane holds 15 ps
  set_input_delay {*}$outside -max 470 [get_ports {wba_* wbl_*}]
  set_input_delay {*}$outside -min -15 [get_ports {wba_* wbl_*}]

  # operand outputs
  set_output_delay {*}$outside -max 510 [get_ports {opd_a* opd_b*}]
  set_output_delay {*}$outside -min 0 [get_ports {opd_a* opd_b*}]

  # coverage outputs, 450 ps from clock to pin
  set_output_delay {*}$outside -max 631 [get_ports cov_*]
  set_output_delay {*}$outside -min 0 [get_ports cov_*]

  # allocation, bist and static inputs
  set control_inputs [get_ports -filter "direction == input" {alc_* bist_* rst_n test_mode}]
  set_input_delay {*}$outside -max 450 $control_inputs
  set_input_delay {*}$outside -min 0 $control_inputs

  # issue command, straight from the top's grant register
  # it arrives at least 66 ps after the lanes' mean clock at FF, so 30 ps of that is given to hold, and no hold
  # buffer is needed behind the pins
  set_input_delay {*}$outside -max 350 [get_ports isc_*]
  set_input_delay {*}$outside -min 30 [get_ports isc_*]

  # bist result
  set_output_delay {*}$outside -max 500 [get_ports bist_fail*]
  set_output_delay {*}$outside -min 0 [get_ports bist_fail*]

  # scan
  set_input_delay {*}$outside -max $shift_budget [get_ports {scan_in* scan_en}]
  set_input_delay {*}$outside -min 0 [get_ports {scan_in* scan_en}]
  set_output_delay {*}$outside -max $shift_budget [get_ports scan_out*]
  set_output_delay {*}$outside -min 0 [get_ports scan_out*]
} else {
  # every port at 40% of the shift period, and the hold budgets of the functional mode
  set inputs [get_ports -filter "direction == input" {rst_n test_mode scan_* wba_* wbl_* alc_* isc_* bist_*}]
  set_input_delay {*}$outside -max $shift_budget $inputs
  set_input_delay {*}$outside -min 0 $inputs
  set_input_delay {*}$outside -min -15 [get_ports {wba_* wbl_*}]
  set_input_delay {*}$outside -min 30 [get_ports isc_*]
  set_output_delay {*}$outside -max $shift_budget [all_outputs]
  set_output_delay {*}$outside -min 0 [all_outputs]
}

# scan enable in the flow
# scan_en switches only in shift mode at 10 ns, where sign-off times it, so the flow drops its setup checks at the
# functional period and keeps its hold checks
if {!$signoff_session} {
  set_false_path -setup -from [get_ports scan_en]
}
