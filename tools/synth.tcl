# SETTINGS FROM MAKE
set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
file mkdir $out_dir $out_dir/reports

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The first Liberty file sets the units, so the standard cells come before the macros.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)

# SOURCES
set rtl_options {}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $module
}
read_rtl -top $top {*}$rtl_options {*}$::env(SYNTH_FILES)

# REGISTERS AND CELLS
# Registers keep their names and polarity so that equivalence checking and the
# sign-off's register checks can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# CONSTRAINTS
# scan_en stays free here so that synthesis and layout see the shift paths.
set scan_en_free 1
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# An always-enabled clock gate would otherwise be removed.
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gates]} {
  set_dont_touch $gates
}

# SYNTHESIS
synthesize -stages $out_dir/stages

# RESULTS
report_results > $out_dir/reports/results.txt
report_cell_usage -flat > $out_dir/reports/cells.txt
report_checks -path_count 10 > $out_dir/reports/paths.txt
report_memories > $out_dir/reports/memories.txt
report_self_check > $out_dir/reports/self_check.txt
write_register_record $out_dir/reports/registers.tsv
write_netlist $out_dir/$top.v
