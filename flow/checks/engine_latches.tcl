# ENGINE LOCKUP LATCHES
# Times the routed engine alone in one mode at one corner, with its sign-off constraints and the
# corner's extraction, and reports each lockup latch's borrow and the worst setup of the paths
# that it launches. Fails a latch that borrows past its open phase or launches no timed path.
#
# Settings, all from the environment:
#   LATCH_MODE, LATCH_CORNER   names for the report
#   LATCH_LEFS                 technology, cell and memory LEFs
#   LATCH_LIBS                 the corner's Liberty files for cells and memories
#   LATCH_NETLIST, LATCH_TOP   the engine's routed netlist and its module
#   LATCH_SPEF                 the corner's parasitics
#   LATCH_SDC                  the mode's constraints
#   LATCH_REPORT               the report to write

source [file join [file dirname [info script]] flat_design.tcl]

set mode [setting LATCH_MODE]
set corner [setting LATCH_CORNER]
set tag "$mode $corner"

# DESIGN
foreach lef [setting LATCH_LEFS] {
  read_lef $lef
}
foreach lib [setting LATCH_LIBS] {
  read_liberty $lib
}
read_verilog [setting LATCH_NETLIST]
link_design [setting LATCH_TOP]
read_spef [setting LATCH_SPEF]
set ::clock_tree_built 1
read_sdc [setting LATCH_SDC]
set_propagated_clock [all_clocks]
read_spef [setting LATCH_SPEF]

# LATCHES
set latches [timed_latches]
set summary [report_latches $latches latch_lines largest]

# SCAN ENABLE
# Shift mode times scan_en as a tester input into every scan enable and clock gate enable.
if {[llength [get_ports -quiet scan_en]]} {
  set scan_en_setup [worst_slack_of [list -from [get_ports scan_en]] max]
  set scan_en_hold [worst_slack_of [list -from [get_ports scan_en]] min]
  lappend latch_lines [format "scan_en: setup %s ns, hold %s ns" [shown $scan_en_setup] [shown $scan_en_hold]]
}
if {![llength $latches]} {
  fail "no latch is timed"
}

set out [open [setting LATCH_REPORT] w]
puts $out "engine latches $tag\n$summary\n[join $latch_lines \n]"
if {$largest ne ""} {
  set pin [lindex $largest 3]
  with_output_to_variable path { report_checks -to $pin -path_delay max -digits 3 }
  puts $out "\nLATCH WITH THE LARGEST BORROW\n$path"
  with_output_to_variable path { report_checks -through [get_pins -of_objects [$pin instance] -filter "direction == output"] \
    -path_delay max -digits 3 }
  puts $out "\nPATH IT LAUNCHES\n$path"
}
close $out
foreach failure $::failures {
  puts "FAIL engine latches $tag: $failure"
}
if {[llength $::failures]} {
  exit 1
}
puts "PASS engine latches $tag: $summary"
foreach line $latch_lines {
  puts "  $line"
}
