source [file join [file dirname [info script]] load.tcl]

read_kit slow
read_db $stage_dir/6_detail_place.odb
write_def $stage_dir/${design}_placed.def
write_verilog $stage_dir/${design}_placed.v
