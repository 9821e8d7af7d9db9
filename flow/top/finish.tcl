source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] tap_delay.tcl]

read_corner_stage 10_1_spine_tap $::tree_layers
set engine_figures [engine_clock_figures $::env(ENGINE_CLOCK_FIGURES)]
set report_dir $stage_dir/reports
file mkdir $report_dir

check_placement -verbose

# HAND-OFF
write_stage 11_final
write_def $stage_dir/${design}_final.def
write_verilog -remove_cells $fill_masters $stage_dir/${design}_final.v

# TIMING
# The wires are read once more after the constraints, because a load set after them is timed
# wrongly until then.
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $stage_dir/11_final.spef
write_corner_spefs $stage_dir/11_final {slow typ fast}
read_corner_spefs $stage_dir/11_final {slow fast}
read_flow_sdc 1
read_corner_spefs $stage_dir/11_final {slow fast}
set failures [report_tree $report_dir/11_final_clock.txt $engine_figures]
lappend failures {*}[report_corner_timing $report_dir/11_final_timing.txt {slow fast} engine_hold_note]
lappend failures {*}[slack_failures {slow fast}]
finish_stage $failures
