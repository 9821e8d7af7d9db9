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
# The wires are read once more after the constraints, because a load set after them is timed
# wrongly until then.
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $stage_dir/11_final.spef
write_corner_spefs $stage_dir/11_final {slow typ fast}
read_corner_spefs $stage_dir/11_final {slow fast}
read_flow_sdc 1
read_corner_spefs $stage_dir/11_final {slow fast}
set failures [report_clock_arrivals $report_dir/11_final_clock.txt {slow fast}]
lappend failures {*}[report_corner_timing $report_dir/11_final_timing.txt {slow fast}]
lappend failures {*}[slack_failures {slow fast}]
finish_stage $failures
