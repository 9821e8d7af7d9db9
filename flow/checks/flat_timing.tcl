# FLAT TIMING ACROSS BOTH LEVELS
# Times the routed top with every engine as its own routed netlist, each engine's extracted
# parasitics read onto its instance path, in one mode at one corner, so that the paths between
# the spine and the engines and the clock arrivals inside the engines are timed with their wires
# on both sides of the boundary. One corner per session, as sign-off times them.
#
# Settings, all from the environment:
#   FLAT_MODE, FLAT_CORNER   names for the report
#   FLAT_LEFS                technology, cell and memory LEFs
#   FLAT_LIBS                the corner's Liberty files for cells and memories
#   FLAT_NETLISTS            the block's netlist, then the top's
#   FLAT_TOP, FLAT_BLOCK     the top module and the block's module
#   FLAT_SPEF                the top's parasitics
#   FLAT_BLOCK_SPEFS         instance=file for every instance of the block
#   FLAT_SDC                 the mode's constraints of the top
#   FLAT_REPORT              the report to write
#   STAGE_DIR                the top's stage folder, which its settings read
#
# The limits on clk insertion and skew over both levels are the top flow's own
# (insertion_limit, skew_limit in flow/top/config.tcl), which its tree report judges too.
#
# Prints a FAIL line for each failure and exits 1, or one PASS line with the figures.

source [file join [file dirname [info script]] flat_design.tcl]

set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
setting STAGE_DIR
source [file join [file dirname [info script]] .. top config.tcl]
set report [setting FLAT_REPORT]
set tag "$mode $corner"
set lines {}

read_flat_design
lappend lines [check_annotation]

# SLACK
# worst_slack and total_negative_slack give ns, the path ends of find_timing_paths seconds. A
# slack is judged at the 1 ps that the report shows. Setup leaves latch data pins out, since a
# latch is judged by its borrow below. A search frees the path ends of the one before, so only
# their figures are kept.
set latches [timed_latches]
set latch_tns 0.0
set latch_count 0
foreach latch $latches {
  set slack [lindex $latch 1]
  if {$slack < 0} {
    set latch_tns [expr {$latch_tns + $slack}]
    incr latch_count
  }
}
set setup_wns [worst_slack_of {} max]
if {$setup_wns eq ""} {
  fail "no timed setup path ends at a register or a port"
  set setup_wns 0.0
}
set hold_wns [sta::worst_slack -min]
set setup_tns [expr {[sta::total_negative_slack -max] - $latch_tns}]
set hold_tns [sta::total_negative_slack -min]
set setup_count [expr {[sta::endpoint_violation_count max] - $latch_count}]
set hold_count [sta::endpoint_violation_count min]
lappend lines [format "setup WNS %.3f ns, TNS %.3f ns, %d endpoints failing" $setup_wns $setup_tns $setup_count]
lappend lines [format "hold WNS %.3f ns, TNS %.3f ns, %d endpoints failing" $hold_wns $hold_tns $hold_count]
proc negative {slack} {
  expr {round($slack * 1000) < 0}
}
if {[negative $setup_wns]} {
  fail [format "setup WNS %.3f ns, %d endpoints failing" $setup_wns $setup_count]
}
if {[negative $hold_wns]} {
  fail [format "hold WNS %.3f ns, %d endpoints failing" $hold_wns $hold_count]
}

# LATCHES
lappend lines [report_latches $latches latch_lines largest]

# SCAN ENABLE
# Shift mode times scan_en as a tester input into every scan enable and clock gate enable.
if {[llength [get_ports -quiet scan_en]]} {
  set scan_en_setup [worst_slack_of [list -from [get_ports scan_en]] max]
  set scan_en_hold [worst_slack_of [list -from [get_ports scan_en]] min]
  lappend lines [format "scan_en: setup %s ns, hold %s ns" [shown $scan_en_setup] [shown $scan_en_hold]]
}

# Paths that cross each engine's boundary, and paths inside each engine alone.
foreach name $instances {
  set boundary [get_pins $name/*]
  set crossing_setup [worst_through $boundary max]
  set crossing_hold [worst_through $boundary min]
  if {$crossing_setup eq "" || $crossing_hold eq ""} {
    fail "no timed path crosses the boundary of $name"
  }
  lappend lines [format "%s: across its boundary setup %s ns, hold %s ns; at its endpoints setup %s ns, hold %s ns" $name \
    [shown $crossing_setup] [shown $crossing_hold] [shown [worst_into $name max]] [shown [worst_into $name min]]]
}

# CLOCK ARRIVALS OVER BOTH LEVELS
# Insertion is the latest late arrival.
set arrivals [sink_arrivals [clock_sinks]]
set middles [dict get $arrivals middles]
set lates [dict get $arrivals lates]
set groups [dict get $arrivals groups]
if {![llength $middles]} {
  fail "no clk sinks found"
} else {
  set low [tcl::mathfunc::min {*}$middles]
  set high [tcl::mathfunc::max {*}$middles]
  set insertion [tcl::mathfunc::max {*}$lates]
  set skew [expr {$high - $low}]
  foreach group [lsort [dict keys $groups]] {
    set values [dict get $groups $group]
    lappend lines [format "clk sinks of %-10s %6d, arrival min %.3f mean %.3f max %.3f ns" $group [llength $values] \
      [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
      [tcl::mathfunc::max {*}$values]]
  }
  lappend lines [format "clk over both levels: %d sinks, insertion %.3f ns, skew %.3f ns" [llength $middles] $insertion $skew]
  if {$insertion > $insertion_limit} {
    fail [format "clk insertion %.3f ns, limit %.2f ns" $insertion $insertion_limit]
  }
  if {$skew > $skew_limit} {
    fail [format "clk skew %.3f ns over both levels, limit %.2f ns" $skew $skew_limit]
  }
}

# REPORT
set out [open $report w]
puts $out "Flat timing, mode $mode, corner $corner"
puts $out [join $lines \n]
if {[llength $latch_lines]} {
  puts $out "\nLATCHES\n[join $latch_lines \n]"
}
if {$largest ne ""} {
  set pin [lindex $largest 3]
  with_output_to_variable path { report_checks -to $pin -path_delay max -fields {cap} -digits 3 }
  puts $out "\nLATCH WITH THE LARGEST BORROW\n$path"
  with_output_to_variable path { report_checks -through [get_pins -of_objects [$pin instance] -filter "direction == output"] \
    -path_delay max -fields {cap} -digits 3 }
  puts $out "\nPATH IT LAUNCHES\n$path"
}
foreach delay {max min} {
  with_output_to_variable ends { report_checks -path_delay $delay -group_path_count 10 -sort_by_slack -format end }
  with_output_to_variable path { report_checks -path_delay $delay -fields {slew cap fanout} -digits 3 }
  set kind [expr {$delay eq "max" ? "SETUP" : "HOLD"}]
  puts $out "\nWORST $kind ENDPOINTS\n$ends"
  puts $out "\nWORST $kind PATH\n$path"
  foreach name $instances {
    with_output_to_variable path { report_checks -through [get_pins $name/*] -path_delay $delay -fields {cap} -digits 3 }
    puts $out "\nWORST $kind PATH ACROSS $name\n$path"
  }
}
close $out

foreach line $lines {
  puts "flat $tag: $line"
}
foreach failure $failures {
  puts "FAIL flat timing $tag: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts [format "PASS flat timing %s: setup %.3f ns, hold %.3f ns, clk insertion %.3f ns, skew %.3f ns" $tag $setup_wns \
  $hold_wns $insertion $skew]
