# ENGINE TIMING
# The routed engine alone at one corner, under the sign-off's branches of its constraints, with
# scan_en held low and the sign-off's scan port shares.
source [file join [file dirname [info script]] flat_design.tcl]

set corner [setting ENGINE_CORNER]
set report [setting ENGINE_REPORT]
set spef [setting ENGINE_SPEF]
set lines {}

# DESIGN
foreach lef [setting ENGINE_LEFS] {
  read_lef $lef
}
foreach lib [setting ENGINE_LIBS] {
  read_liberty $lib
}
read_verilog [setting ENGINE_NETLIST]
link_design [setting ENGINE_TOP]
read_spef $spef
set ::clock_tree_built 1
read_sdc [setting ENGINE_SDC]
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
read_spef $spef
lappend lines [check_annotation]

# SLACK
# Setup leaves the lockup latches' data pins out, where a borrowing latch shows zero slack. The
# latch with the largest borrow is given beside it, and the paths it launches count in setup.
set setup_wns [worst_slack_of {} max]
if {$setup_wns eq ""} {
  fail "no timed setup path ends at a register or a port"
  set setup_wns 0.0
}
set hold_wns [sta::worst_slack -min]
lappend lines [format "setup WNS %.3f ns, %d endpoints failing" $setup_wns [sta::endpoint_violation_count max]]
lappend lines [format "hold WNS %.3f ns, %d endpoints failing" $hold_wns [sta::endpoint_violation_count min]]
foreach {kind slack} [list setup $setup_wns hold $hold_wns] {
  if {round($slack * 1000) < 0} {
    fail [format "%s WNS %.3f ns" $kind $slack]
  }
}

set largest ""
foreach pin [latch_data_pins] {
  with_output_to_variable text { report_checks -to $pin -path_delay max -digits 4 }
  if {[regexp {actual time borrow\s+([-0-9.]+)} $text -> borrow] && ($largest eq "" || $borrow > [lindex $largest 0])} {
    set largest [list $borrow [get_full_name [$pin instance]]]
  }
}
if {$largest eq ""} {
  lappend lines "latches: [llength [latch_data_pins]] timed, none borrows"
} else {
  lappend lines [format "latches: %d timed, largest borrow %.3f ns at %s" [llength [latch_data_pins]] {*}$largest]
}

# REPORT
set out [open $report w]
puts $out "Engine timing, corner $corner, parasitics $spef"
puts $out [join $lines \n]
foreach delay {max min} {
  with_output_to_variable ends { report_checks -path_delay $delay -group_path_count 10 -sort_by_slack -format end }
  with_output_to_variable path { report_checks -path_delay $delay -fields {slew cap fanout} -digits 3 }
  set kind [expr {$delay eq "max" ? "SETUP" : "HOLD"}]
  puts $out "\nWORST $kind ENDPOINTS\n$ends\n\nWORST $kind PATH\n$path"
}
close $out

foreach line $lines {
  puts "engine $corner: $line"
}
foreach failure $failures {
  puts "FAIL engine timing $corner: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts [format "PASS engine timing %s: setup %.3f ns, hold %.3f ns" $corner $setup_wns $hold_wns]
