source [file join [file dirname [info script]] .. checks flat_design.tcl]

set corner [setting FLAT_CORNER]
set figures_file [setting SPINE_FIGURES]

read_flat_design
check_annotation

# ARRIVALS
# The same sinks and groups as flat timing: the spine's are every clk sink outside the engines.
set groups [dict get [sink_arrivals [clock_sinks]] groups]
if {![dict exists $groups spine]} {
  fail "no clk sinks of the spine"
}
set engine_middles {}
foreach name $instances {
  if {![dict exists $groups $name]} {
    fail "no clk sinks in $name"
    continue
  }
  lappend engine_middles {*}[dict get $groups $name]
}

# SLACK
set setup [worst_slack_of {} max]
set hold [sta::worst_slack -min]
set boundary_holds {}
foreach name $instances {
  set slack [worst_through [get_pins $name/*] min]
  if {$slack ne ""} {
    lappend boundary_holds $slack
  }
}
if {$setup eq "" || ![llength $boundary_holds]} {
  fail "no timed setup path or no hold path across the engines' boundaries"
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL spine arrivals $corner: $failure"
  }
  exit 1
}

# FIGURES
proc mean_of {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# Each group as its count and mean, then the offset and the slacks, one line each.
set spine [dict get $groups spine]
set lines [list [list corner $corner]]
lappend lines [list spine [list [llength $spine] [format %.4f [mean_of $spine]]]]
foreach name $instances {
  set values [dict get $groups $name]
  lappend lines [list $name [list [llength $values] [format %.4f [mean_of $values]]]]
}
lappend lines [list engines [list [llength $engine_middles] [format %.4f [mean_of $engine_middles]]]]
lappend lines [list offset [format %.4f [expr {[mean_of $spine] - [mean_of $engine_middles]}]]]
lappend lines [list setup [format %.4f $setup]]
lappend lines [list hold [format %.4f $hold]]
lappend lines [list boundary_hold [format %.4f [tcl::mathfunc::min {*}$boundary_holds]]]
set out [open $figures_file w]
puts $out [join $lines \n]
close $out
foreach line $lines {
  puts "spine arrivals: $line"
}
