source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] stage_report.tcl]

# Each corner's timing view is written in a session of its own, because with
# several corners loaded every view takes the slow corner's clock to output.
set view $::env(VIEW)
set view_stage $::env(VIEW_STAGE)
set view_dir $stage_dir/views
file mkdir $view_dir

if {$view eq "lef"} {
  read_kit slow
  read_db $stage_dir/$view_stage.odb
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  exit
}

define_corners $view
read_kit $view
read_db $stage_dir/$view_stage.odb

# The view must not count the port's driving cell into its arcs, so the
# constraints are read without set_driving_cell.
set sdc_in [open $::env(FLOW_SDC)]
set sdc_text [read $sdc_in]
close $sdc_in
set kept [lmap line [split $sdc_text \n] {
  if {[regexp {^\s*set_driving_cell\M} $line]} continue
  set line
}]
set view_sdc $view_dir/$design.$view.sdc
set sdc_out [open $view_sdc w]
puts $sdc_out [join $kept \n]
close $sdc_out

# The placed engine has ideal clocks. The routed one is read with its
# extracted wires and its built tree, and the wires are read once more after
# the constraints, because a load set after them is timed wrongly until then.
set scan_en_free 1
set_corner_rc $view
if {[info exists ::env(VIEW_SPEF_STEM)]} {
  set clock_tree_built 1
  read_corner_spefs $::env(VIEW_SPEF_STEM) $view
  read_sdc $view_sdc
  read_corner_spefs $::env(VIEW_SPEF_STEM) $view
} else {
  read_sdc $view_sdc
  estimate_parasitics -placement
}
write_timing_model -library_name ${design}_$::env(CORNER_NAME) -cell_name $design $view_dir/${design}_$::env(CORNER_NAME).lib

# CLOCK FIGURES FOR THE TOP
# The routed engine's clock arrivals from its clk pin, in the same session and from the same
# constraints as its timing view, so without the port's driving cell, whose delay and slew the
# top's tree replaces with its own. The top's tree adds them to its tap arrivals.
if {[info exists ::env(VIEW_SPEF_STEM)]} {
  set lines {}
  set lates {}
  dict for {group arrivals} [sink_arrivals $view] {
    lassign $arrivals pins middles late
    set lates [concat $lates $late]
    if {![llength $middles]} {
      error "views: no $group on the clock"
    }
    lappend lines [format "%s %s %d %.4f %.4f %.4f" $view $group [llength $middles] [tcl::mathfunc::min {*}$middles] \
      [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}] [tcl::mathfunc::max {*}$middles]]
  }
  lappend lines [format "%s insertion %.4f ns" $view [tcl::mathfunc::max {*}$lates]]
  set out [open $view_dir/${design}_$::env(CORNER_NAME)_clock.txt w]
  puts $out [join $lines \n]
  close $out
  foreach line $lines {
    puts "clock: $line"
  }
}
