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
set register_period 10000

# clk
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# reg_clk
create_clock -name reg_clk -period $register_period [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the mask macro has a typical view only, so it gets 10% either way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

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
  # scan_en is constant in shift mode, and the case analysis would take the gates' checks on SE out with it; left
  # free for the timer's sake, the SE pins of the register port's gates on reg_clk would see the port, whose budget
  # counts from clk, as a clk to reg_clk crossing bounded by one core period (release candidate of 06ee80f: setup
  # -3.50 ns at SS on 3 of 6,090 shift endpoints, u_regport.u_held_gate first), so their SE checks are disabled as
  # the constant would disable them; the gates on clk keep theirs, which pass
  set register_gates {}
  foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    foreach clock [get_property [get_pins -of_objects $gate -filter "lib_pin_name == CLK"] clocks] {
      if {[get_property $clock name] eq "reg_clk"} {
        lappend register_gates $gate
      }
    }
  }
  if {[llength $register_gates]} {
    set_disable_timing -from CLK -to SE $register_gates
  }
}

# drivers and loads
set data_inputs [get_ports -filter "direction == input" {rst_n reg_rst_n test_mode scan_* dsp_* wba* wbl* msk_* reg_*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $data_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {clk reg_clk}]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set register_side [at_mean_arrival reg_clk]
set shift_budget [expr {0.4 * $period}]
set register_shift_budget [expr {0.4 * $register_period}]
set scan_inputs {}
set scan_outputs {}
for {set chain 0} {$chain < 40} {incr chain} {
  lappend scan_inputs "scan_in\[$chain\]"
  lappend scan_outputs "scan_out\[$chain\]"
}

if {$mode eq "func"} {
  # dispatch
  set_input_delay {*}$outside -max 500 [get_ports -filter "direction == input" dsp_*]
  set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" dsp_*]
  set_output_delay {*}$outside -max 500 [get_ports -filter "direction == output" dsp_*]
  set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" dsp_*]

  # writeback and mask buses
  set_input_delay {*}$outside -max 445 [get_ports {wba* wbl* msk_*}]
  set_input_delay {*}$outside -min 0 [get_ports {wba* wbl* msk_*}]

  # operands
  set_output_delay {*}$outside -max 500 [get_ports opd*]
  set_output_delay {*}$outside -min 0 [get_ports opd*]

  # issue and register-file requests
  set_output_delay {*}$outside -max 555 [get_ports {iss_* rfr_*}]
  set_output_delay {*}$outside -min 0 [get_ports {iss_* rfr_*}]

  # static test input
  set_input_delay {*}$outside -max 450 [get_ports test_mode]
  set_input_delay {*}$outside -min 0 [get_ports test_mode]

  # scan on clk
  set_input_delay {*}$outside -max $shift_budget [get_ports [concat scan_en $scan_inputs]]
  set_input_delay {*}$outside -min 0 [get_ports [concat scan_en $scan_inputs]]
  set_output_delay {*}$outside -max $shift_budget [get_ports $scan_outputs]
  set_output_delay {*}$outside -min 0 [get_ports $scan_outputs]
} else {
  # every clk port at 40% of the shift period
  set inputs [get_ports -filter "direction == input" [concat test_mode scan_en $scan_inputs {dsp_* wba* wbl* msk_*}]]
  set outputs [get_ports -filter "direction == output" [concat $scan_outputs {dsp_* opd* iss_* rfr_*}]]
  set_input_delay {*}$outside -max $shift_budget $inputs
  set_input_delay {*}$outside -min 0 $inputs
  set_output_delay {*}$outside -max $shift_budget $outputs
  set_output_delay {*}$outside -min 0 $outputs
}

# register port on reg_clk, 4 ns in both modes, and its scan chain at 40%; reg_rst_n is one of its inputs, since the
# reg_clk side acts on it at the next edge
set register_ports [get_ports -filter "direction == input" {reg_req reg_we reg_addr* reg_wdata* reg_rst_n}]
set_input_delay {*}$register_side -max 4000 $register_ports
set_input_delay {*}$register_side -min 0 $register_ports
set_output_delay {*}$register_side -max 4000 [get_ports {reg_ack reg_err reg_rdata*}]
set_output_delay {*}$register_side -min 0 [get_ports {reg_ack reg_err reg_rdata*}]
set_input_delay {*}$register_side -max $register_shift_budget [get_ports scan_in[40]]
set_input_delay {*}$register_side -min 0 [get_ports scan_in[40]]
set_output_delay {*}$register_side -max $register_shift_budget [get_ports scan_out[40]]
set_output_delay {*}$register_side -min 0 [get_ports scan_out[40]]

# core reset
# rst_n is asynchronous to clk in every mode and enters through a two-flop synchronizer, so it has no input delay,
# is bounded by one core period and has no hold check
set_max_delay -ignore_clock_latency 1111 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# clk and reg_clk crossings
# the register port hands requests and replies across through synchronized handshakes whose data is held stable,
# so each crossing is bounded by one core period and has no hold check
set_max_delay -ignore_clock_latency 1111 -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay -ignore_clock_latency 1111 -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# test pins in the flow
# scan_en switches only in shift mode at 10 ns, and test_mode only between tests, while sign-off holds both by case
# analysis, so the flow drops their setup checks at the functional period and keeps their hold checks
if {!$signoff_session} {
  set_false_path -setup -from [get_ports {scan_en test_mode}]
}

# port hold in the flow
# with both corners in one session the flow's reference register is the one nearest the mean at both, while sign-off
# takes the one nearest the mean at each corner (trial run 36: 10.5 ps apart at FF), so the flow's hold budgets of
# the inputs count from the mean of the last corner, as sign-off's do
if {!$signoff_session && [llength $outside] == 4} {
  set hold_corner ""
  if {[info exists ::corners]} {
    set hold_corner [lindex $::corners end]
  }
  set hold_mean [mean_clock_arrival clk $hold_corner]
  set reference_times [dict get [::clock_arrival::at_vertex [lindex [[lindex $outside 3] vertices] 0] rise 1] clk]
  if {[dict size $reference_times] == 1} {
    set hold_corner [lindex $reference_times 0]
  }
  set hold_shift [expr {$hold_mean - [sta::time_sta_ui [dict get $reference_times $hold_corner]]}]
  puts [format "port hold budgets from the %s mean, %.1f ps from the reference register" $hold_corner $hold_shift]
  set_input_delay {*}$outside -min $hold_shift \
    [get_ports -filter "direction == input" [concat test_mode scan_en $scan_inputs {dsp_* wba* wbl* msk_*}]]
}
