source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] stage_report.tcl]

read_corner_stage 10_route $::clock_layers
set report_dir $stage_dir/reports
file mkdir $report_dir

check_placement -verbose

# HAND-OFF
write_stage 11_final
write_def $stage_dir/11_final.def
write_verilog -remove_cells $fill_masters $stage_dir/11_final.v

# TIMING
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $stage_dir/11_final.spef
# The wires are read once more after the constraints, because a load set
# after them is timed wrongly until then.
read_spef $stage_dir/11_final.spef
read_flow_sdc 1
read_spef $stage_dir/11_final.spef
set failures [report_clock_arrivals $report_dir/11_final_clock.txt {slow fast}]
set hold_share [report_corner_timing $report_dir/11_final_timing.txt {slow fast}]
if {$hold_share > $hold_buffer_limit} {
  lappend failures [format "hold buffers take %.2f%% of cell area, limit %.0f%%" $hold_share $hold_buffer_limit]
}
foreach corner {slow fast} {
  if {[sta::worst_slack -max -corner $corner] < 0} {
    lappend failures "setup fails at the $corner corner"
  }
  if {[sta::worst_slack -min -corner $corner] < 0} {
    lappend failures "hold fails at the $corner corner"
  }
}
finish_stage $failures
