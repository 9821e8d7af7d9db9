source [file join [file dirname [info script]] load.tcl]

read_stage 4_grid
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -density $place_density -timing_driven -routability_driven

write_stage 5_global
