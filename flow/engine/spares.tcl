source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] .. scripts spares.tcl]

read_stage 6_stitch
set report_dir $stage_dir/reports
file mkdir $report_dir

add_spare_islands $report_dir/6_1_spares.txt

write_stage 6_1_spares
