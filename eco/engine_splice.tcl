source [file join [file dirname [info script]] .. flow engine load.tcl]

# The spliced DEF becomes the ECO's routed database, which the engine's own final stage then
# takes. A DEF carries no dont_touch, so the spares, their ties and the tie nets get it again as
# the spare stage gave it.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $stage_dir/eco_spliced.def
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
check_routing_rules $report_dir/eco_splice_drc.rpt
set failures [route_failures $report_dir/eco_splice_drc.rpt $report_dir/eco_splice_antennas.txt]

write_stage 10_route
finish_stage $failures
