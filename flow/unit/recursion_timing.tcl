# KIT
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_liberty $::env(CELL_LIB)

# NETLIST WITH SCAN FLOPS
# Synthesis maps every register to sg13g2_dfrbpq_1. Its scan twin is put in
# its place here, with the scan enable tied low, so that the loop is timed
# with the clock to output and setup of the flops that the engine will have.
set out_dir $::env(UNIT_OUT)
set source [open $::env(UNIT_NETLIST)]
set netlist [read $source]
close $source
set swapped [regsub -all {sg13g2_dfrbpq_1(\s+\S+\s+\()} $netlist "sg13g2_sdfrbpq_1\\1 .SCD(1'b0), .SCE(1'b0)," netlist]
set scan_netlist $out_dir/tdec_recursion.scan.v
set sink [open $scan_netlist w]
puts -nonewline $sink $netlist
close $sink
puts "scan flops: $swapped"
if {$swapped == 0} {
  error "no flop of the netlist was replaced by its scan twin"
}

read_verilog $scan_netlist
link_design tdec_recursion
read_sdc $::env(UNIT_SDC)

# PLACEMENT
initialize_floorplan -utilization 55 -aspect_ratio 1.0 -core_space 5.0 -site CoreSite
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
place_pins -hor_layers Metal3 -ver_layers Metal2
global_placement -density 0.65 -timing_driven
detailed_placement
source $::env(RC_SETTINGS)
estimate_parasitics -placement

# REPORTS
set reports $out_dir/reports
file mkdir $reports
report_cell_usage > $reports/cells.txt
report_checks -path_delay max -from [all_registers] -to [all_registers] -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $reports/loop_path.txt
report_checks -path_delay max -group_path_count 5 -digits 3 > $reports/setup_paths.txt
report_checks -path_delay min -digits 3 > $reports/hold_path.txt
report_worst_slack -max -digits 3 > $reports/summary.txt
report_tns -digits 3 >> $reports/summary.txt
report_worst_slack -min -digits 3 >> $reports/summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
write_def $out_dir/tdec_recursion.def

# VERDICT
set loop_slack [sta::worst_slack -max]
if {$loop_slack < 0.0} {
  error "the recursion unit misses 9.615 ns by [format %.3f [expr {-$loop_slack}]] ns"
}
