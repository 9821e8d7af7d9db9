source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] stage_report.tcl]

read_corner_stage 8_cts $::clock_layers
estimate_parasitics -placement
read_flow_sdc 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $stage_dir/reports
file mkdir $report_dir

# PORT DIODES
# The engine's abstract carries no antenna values, so the top's long wires
# into its inputs would go unchecked. Every input gets a diode beside its pin.
set diode [[ord::get_db] findMaster $diode_master]
set core [$block getCoreArea]
set diodes 0
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT" || [$port getSigType] in {POWER GROUND}} continue
  set net [$port getNet]
  set box [$port getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$diode getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 2 * [$diode getHeight])}]
  set inst [odb::dbInst_create $block $diode "port_diode_[regsub -all {[][]} [$port getName] _]"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr diodes
}
global_connect
detailed_placement
check_placement -verbose
puts "antenna: $diodes port diodes"

# ROUTE AND REPAIR
global_route_and_repair $report_dir/9_groute_congestion.rpt

# ANTENNAS
repair_antennas $diode_master -ratio_margin $antenna_ratio_margin
check_placement -verbose
set violations [check_antennas -report_file $report_dir/9_groute_antennas.txt]
puts "antenna: $violations nets over the ratio on the global routes"

write_stage 9_groute

# REPORT
estimate_parasitics -global_routing
set failures [report_clock_arrivals $report_dir/9_groute_clock.txt {slow fast}]
lappend failures {*}[report_corner_timing $report_dir/9_groute_timing.txt {slow fast}]
finish_stage $failures
