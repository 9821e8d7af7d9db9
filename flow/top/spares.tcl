source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] .. scripts spares.tcl]

read_stage 5_global_place
set reports $stage_dir/reports
file mkdir $reports

add_spare_islands $reports/5_1_spares.txt

write_stage 5_1_spares
