source [file join [file dirname [info script]] .. top load.tcl]

# One corner per session, since a view written with several corners loaded
# carries the slow corner's clock-to-output delays.
set view $::env(VIEW)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

if {$view eq "lef"} {
  read_kit slow
  read_db $stage_dir/11_final.odb
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  exit
}

define_corners $view
read_kit $view
read_db $stage_dir/11_final.odb

# The constraints are read without set_driving_cell, so that no port's driver
# is counted into the arcs.
set sdc_in [open $::env(FLOW_SDC)]
set kept [lmap line [split [read $sdc_in] \n] {
  if {[regexp {^\s*set_driving_cell\M} $line]} continue
  set line
}]
close $sdc_in
set view_sdc $::env(VIEW_WORK)/$design.$view.sdc
set sdc_out [open $view_sdc w]
puts $sdc_out [join $kept \n]
close $sdc_out

# The wires are read once more after the constraints, because a load set
# after them is timed wrongly until then.
set scan_en_free 1
set clock_tree_built 1
set_corner_rc $view
read_corner_spefs $stage_dir/11_final $view
read_sdc $view_sdc
read_corner_spefs $stage_dir/11_final $view
write_timing_model -library_name ${design}_$::env(CORNER_NAME) -cell_name $design $view_dir/${design}_$::env(CORNER_NAME).lib
