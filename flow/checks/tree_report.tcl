# TREE REPORT
# Reads the routed top with its extracted wires at the slow and fast corners and writes the tree
# table of the final stage again, from the same procedures: the arrival at each of the five taps,
# the engines' sinks as tap arrival plus the engine's own arrivals from its clk pin, the spine's
# registers and memories, and insertion and skew over both levels, each against its limit.
#
# Settings from the environment, besides the top's stage settings:
#   ENGINE_CLOCK_FIGURES  the engine's clock arrivals, one file a corner, from its view stage
#   TREE_REPORT           the table to write
#   TREE_BEFORE_REPORT    optional Tcl file sourced once the design is timed, for broken copies
source [file join [file dirname [info script]] .. top load.tcl]
source [file join [file dirname [info script]] .. top clock_report.tcl]

read_corner_stage 11_final $::tree_layers
read_corner_spefs $stage_dir/11_final {slow fast}
read_flow_sdc 1
read_corner_spefs $stage_dir/11_final {slow fast}
if {[info exists ::env(TREE_BEFORE_REPORT)] && $::env(TREE_BEFORE_REPORT) ne ""} {
  source $::env(TREE_BEFORE_REPORT)
}
set failures [report_tree $::env(TREE_REPORT) [engine_clock_figures $::env(ENGINE_CLOCK_FIGURES)]]
foreach failure $failures {
  puts "FAIL tree report: $failure"
}
if {[llength $failures]} {
  exit 1
}
dict for {corner figures} $::tree_figures {
  lassign $figures spread insertion skew offset
  puts [format "PASS tree report %s: engine taps within %.3f ns, insertion %.3f ns, skew %.3f ns over both levels" \
    $corner $spread $insertion $skew]
}
