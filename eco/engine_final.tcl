source [file join [file dirname [info script]] .. flow engine load.tcl]
source [file join [file dirname [info script]] .. flow engine stage_report.tcl]

# The spliced DEF is read into a new database with both corners' views. A DEF carries no
# dont_touch, so the spares, their ties and the tie nets get it again as the spare stage gave it.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env(LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_def $stage_dir/eco_spliced.def
set_corner_rc {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set report_dir $stage_dir/reports
file mkdir $report_dir

foreach inst [$block getInsts] {
  if {[regexp {^spare[0-9]+_} [$inst getName]] && [$inst findITerm CLK] eq "NULL"} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[regexp {^spare[0-9]+_tie_[0-9]+_low$} [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# CHECKS
# The spliced wires meet the released ones here for the first time, so the rules are checked on
# the whole layout, with the antennas.
if {[info commands check_routing_rules] eq ""} {
  error "no routing rule check: the layout hooks define check_routing_rules"
}
check_routing_rules $report_dir/eco_final_drc.rpt
check_placement -verbose
set failures [route_failures $report_dir/eco_final_drc.rpt $report_dir/eco_final_antennas.txt]

# HAND-OFF
write_db $stage_dir/11_final.odb
write_def $stage_dir/11_final.def
write_verilog -remove_cells $fill_masters $stage_dir/11_final.v

# TIMING
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $stage_dir/11_final.spef
write_corner_spefs $stage_dir/11_final {slow typ fast}
read_corner_spefs $stage_dir/11_final {slow fast}
read_flow_sdc 1
read_corner_spefs $stage_dir/11_final {slow fast}
lappend failures {*}[report_clock_arrivals $report_dir/11_final_clock.txt {slow fast}]
lappend failures {*}[report_corner_timing $report_dir/11_final_timing.txt {slow fast}]
lappend failures {*}[slack_failures {slow fast}]
finish_stage $failures
