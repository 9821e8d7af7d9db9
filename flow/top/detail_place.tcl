source [file join [file dirname [info script]] load.tcl]

read_stage 5_1_spares
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $stage_dir/reports
file mkdir $reports

# PORT BUFFERS AND REPAIR
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
repair_timing -setup

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

# SUPPLY
# Every placed cell must now sit on a rail, and every macro pin on the grid.
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# CONSTRAINT GAPS
# The engines' rst_n pins are listed as unconstrained because only the bound on rst_n times
# them. A listed endpoint that has a late slack is no gap. The spare flops' clock pins, tied low
# in their islands, are listed as unclocked and are no gap either.
check_setup -verbose -unconstrained_endpoints -no_clock -loops > $reports/6_check_setup.txt
set report [open $reports/6_check_setup.txt]
set gaps {}
foreach line [split [read $report] \n] {
  if {[regexp {^Warning: There (is|are) \d+ unconstrained endpoints?\.$} $line]} continue
  if {[regexp {^Warning: There (is|are) \d+ unclocked register/latch pins?\.$} $line]} continue
  if {[regexp {^\s+(\S+)$} $line -> name] && [tied_spare_clock $name]} continue
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    set pins [get_pins -quiet $name]
    if {[llength $pins] == 1 && [get_property $pins slack_max] ne "INF"} continue
  }
  if {[string trim $line] ne ""} {
    lappend gaps [string trim $line]
  }
}
close $report
if {[llength $gaps]} {
  error "constraint gaps after placement: [join $gaps {; }]"
}

# TIMING
# Clocks are still ideal here. The engines are timed by their abstract's slow view.
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end -digits 3 > $reports/6_setup_worst.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins fanout} -digits 3 > $reports/6_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/6_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_electrical.txt
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_design_area

write_stage 6_detail_place
