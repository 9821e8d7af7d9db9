source [file join [file dirname [info script]] load.tcl]

read_stage 6_1_spares
set_routing_layers -signal $signal_layers -clock $clock_layers

# REPAIR
# Every port gets a buffer at its pin, as sign-off asks. The chains, the scan
# enable and the reset reach every flop, so their nets get buffer trees here.
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design

# LEGAL PLACEMENT
detailed_placement
improve_placement
check_placement -verbose

# TIMING
estimate_parasitics -placement
set report_dir $stage_dir/reports
file mkdir $report_dir
source [file join [file dirname [info script]] timing_report.tcl]
report_placed_timing $report_dir/7_placed_timing.txt

write_stage 7_placed
write_def $stage_dir/7_placed.def
write_verilog $stage_dir/7_placed.v
