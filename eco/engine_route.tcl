source [file join [file dirname [info script]] .. flow engine config.tcl]

# A scratch session from the edited DEF in which every net but the changed ones is special, its
# wiring fixed rectangles and vias (eco/hold_nets.py), so that the router neither routes nor moves
# it. Only the changed nets' wiring is taken from this session and spliced into the edited DEF.
set stage_dir $::env(STAGE_DIR)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $stage_dir/eco_scratch.def
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ROUTE
set report_dir $stage_dir/reports
global_route -start_incremental
global_route -end_incremental -congestion_report_file $report_dir/eco_route_congestion.rpt
set bottom_layer [lindex [split $signal_layers -] 0]
detailed_route -output_drc $report_dir/eco_route_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_signal_layer -verbose 1
write_def $stage_dir/eco_route.def
