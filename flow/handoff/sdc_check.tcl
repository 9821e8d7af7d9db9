set sdc $::env(CHECK_SDC)
set tag [file tail $sdc]
set failures {}

proc fail {text} {
  lappend ::failures $text
}

proc finish {} {
  foreach failure $::failures {
    puts "FAIL hand-off constraints $::tag: $failure"
  }
  exit [expr {[llength $::failures] > 0}]
}

# TEXT
# Every command must be a constraint with literal values, so a variable, a procedure or a sourced
# file fails. Braced words are names, which may hold a dollar sign (such as a register's _DFF_PP0_).
set constraints {
  current_design create_clock create_generated_clock group_path set_case_analysis set_clock_gating_check
  set_clock_groups set_clock_latency set_clock_transition set_clock_uncertainty set_disable_timing set_driving_cell
  set_false_path set_ideal_network set_input_delay set_input_transition set_load set_max_capacitance set_max_delay
  set_max_fanout set_max_transition set_min_delay set_multicycle_path set_output_delay set_propagated_clock
  set_sense set_timing_derate set_units
}
set queries {all_clocks all_inputs all_outputs all_registers current_design get_cells get_clocks get_lib_cells
  get_lib_pins get_nets get_pins get_ports}

if {[catch {open $sdc} in]} {
  fail "cannot read $sdc"
  finish
}
set lines [split [read $in] \n]
close $in

set command ""
set number 0
set count 0
foreach line $lines {
  incr number
  if {$command eq ""} {
    set first $number
  }
  append command $line \n
  if {![info complete $command]} continue
  set text [string trim $command]
  set command ""
  if {$text eq "" || [string index $text 0] eq "#"} continue
  incr count
  set name [lindex [split $text] 0]
  if {$name ni $constraints} {
    fail "line $first runs $name, which is no constraint"
    continue
  }
  set bare $text
  while {[regsub -all {\{[^{}]*\}} $bare {} bare]} {}
  if {[string first \$ $bare] >= 0} {
    fail "line $first holds a variable"
  }
  foreach {-> query} [regexp -all -inline {\[\s*([A-Za-z_]+)} $bare] {
    if {$query ni $queries} {
      fail "line $first runs $query inside it, which is no object query"
    }
  }
}
if {$command ne ""} {
  fail "the file ends inside a command begun at line $first"
}
if {!$count} {
  fail "no constraint in $sdc"
}

# READING
# The netlist is linked with the cells' and memories' Liberty views alone, so every name that the
# constraints give must exist in the hand-off netlist.
if {[llength [info commands at_mean_arrival]]} {
  fail "the session starts with at_mean_arrival defined"
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design -hier $::env(CHECK_TOP)
if {[catch {with_output_to_variable messages { read_sdc $sdc }} error]} {
  fail "reading stopped: $error"
  finish
}
foreach message [split [string trim $messages] \n] {
  if {$message ne ""} {
    fail "reading printed: $message"
  }
}
if {[llength [info commands at_mean_arrival]]} {
  fail "reading the constraints defined at_mean_arrival, so they sourced the sign-off command's procedures"
}
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
if {![llength $clocks]} {
  fail "no clock is defined"
}
if {[llength $failures]} {
  finish
}
set referenced [llength [lsearch -all [lmap line $lines { string match {set_*_delay*-reference_pin*} $line }] 1]]
puts "PASS hand-off constraints $tag: $count commands, clocks [join $clocks {, }], $referenced port delays from a\
  reference pin, read from $::env(CHECK_NETLIST) without a message"
