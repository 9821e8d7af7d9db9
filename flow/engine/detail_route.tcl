source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] stage_report.tcl]

read_corner_stage 9_groute $::clock_layers
estimate_parasitics -placement
read_flow_sdc 1
set report_dir $stage_dir/reports
file mkdir $report_dir

# FILL
# The rows are filled before routing, because the router must see the decap cells' Metal1.
# Placed after routing they break rule M1.b.
filler_placement $fill_masters
global_connect
check_placement

# ROUTE
set bottom_layer [lindex [split $signal_layers -] 0]
detailed_route -output_drc $report_dir/10_route_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_signal_layer -verbose 1

write_stage 10_route

# CHECKS
set failures [route_failures $report_dir/10_route_drc.rpt $report_dir/10_route_antennas.txt]
finish_stage $failures
