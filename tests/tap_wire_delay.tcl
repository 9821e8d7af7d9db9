# A broken copy for the tree report: the wire from the H-tree's tap buffer to u_engine1's clk pin
# is annotated with a delay of 0.2 ns at both corners, as a detour on that tap would give it.
set tap_pin [get_pins u_engine1/clk]
set driver [get_pins -of_objects [get_nets -of_objects $tap_pin] -filter "direction == output"]
if {[llength $driver] != 1} {
  error "tap_wire_delay: no single driver on the net of u_engine1/clk"
}
foreach corner {slow fast} {
  set_assigned_delay -net -scene $corner -from $driver -to $tap_pin 0.2
}
puts "tap_wire_delay: [get_full_name $driver] to u_engine1/clk annotated 0.2 ns"
