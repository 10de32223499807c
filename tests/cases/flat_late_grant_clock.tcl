# the select's registers clocked 60 ps late, past the 30 ps that the wakeup path allows; all of them, since the
# worst wakeup path ends at an entry's valid or pointer register, whichever is later
set grant_clock_pins [get_pins -of_objects [get_cells -hierarchical {u_select.*}] -filter is_register_clock]
if {![llength $grant_clock_pins]} {
  error "no select registers in the flat netlist"
}
foreach pin $grant_clock_pins {
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set_assigned_delay -net -from $driver -to $pin 60
}
