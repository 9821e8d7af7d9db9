source [file join [file dirname [info script]] .. flow engine load.tcl]
source [file join [file dirname [info script]] .. flow engine stage_report.tcl]

# GATED MEMORY
# The tree stage's database with the LLR memory's clock pin moved onto the net of a clock gate's
# output. The engine's clock report must refuse it.
read_corner_stage 8_cts $::clock_layers
read_flow_sdc 1
estimate_parasitics -placement
set block [ord::get_db_block]
set gate [lindex [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_master} continue
  set inst
}] 0]
set memory_clock [$block findITerm u_llr_ram.u_macro/A_CLK]
$memory_clock disconnect
$memory_clock connect [[$gate findITerm GCLK] getNet]
file mkdir $stage_dir/checks
set failures [report_clock_arrivals $stage_dir/checks/gated_memory_clock.txt {slow fast}]
foreach failure $failures {
  puts "FAIL: $failure"
}
exit [expr {[llength $failures] > 0}]
