source [file join [file dirname [info script]] flat_design.tcl]

set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set tag "$mode $corner"
set figures_file [setting BUDGET_FIGURES]
set engine_signoff [setting ENGINE_SIGNOFF]
set measured_groups [setting BUDGET_GROUPS]
set top_ports [expr {[setting BUDGET_TOP_PORTS] eq "1"}]

read_flat_design
check_annotation
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL port budgets $tag: $failure"
  }
  exit 1
}

# ENGINE SHARES
# The share of the period outside the engine for each port group in BUDGET_GROUPS, from the
# [[timing.port]] tables of the engine's sign-off configuration that hold in this mode. Only the
# maximum counts here.
set tables {}
set in_table 0
set file [open $engine_signoff]
foreach line [split [read $file] \n] {
  set line [string trim $line]
  if {[string index $line 0] eq "\["} {
    if {$in_table} {
      lappend tables $table
    }
    set in_table [expr {$line eq "\[\[timing.port\]\]"}]
    set table [dict create]
    continue
  }
  if {$in_table && [regexp {^(\w+)\s*=\s*(.+)$} $line -> key value]} {
    dict set table $key $value
  }
}
close $file
if {$in_table} {
  lappend tables $table
}

set shares [dict create]
foreach table $tables {
  if {![dict exists $table input_pct] || ![dict exists $table output_pct]} continue
  if {[dict exists $table modes] && $mode ni [regexp -all -inline {[a-z_]+} [dict get $table modes]]} continue
  set limits {}
  foreach key {input_pct output_pct} {
    set values [regexp -all -inline {[-0-9.]+} [dict get $table $key]]
    if {[llength $values] != 2} {
      puts "FAIL port budgets $tag: unparsed $key '[dict get $table $key]' in $engine_signoff"
      exit 1
    }
    lappend limits [lindex $values 1]
  }
  foreach pattern [regexp -all -inline {"[^"]*"} [dict get $table name]] {
    dict set shares [string trim $pattern \"] $limits
  }
}
foreach group $measured_groups {
  if {![dict exists $shares $group]} {
    puts "FAIL port budgets $tag: no budget for $group in $mode mode in $engine_signoff"
    exit 1
  }
}
set shares [dict filter $shares script {pattern limits} {expr {$pattern in $measured_groups}}]

# PATH FIGURES
# A search frees the path ends of the one before, so every figure is taken at once.
proc worst_end {options} {
  lindex [find_timing_paths {*}$options -path_delay max -group_path_count 1 -sort_by_slack] 0
}

# Where a path enters an instance (input) or leaves it (output): the first load pin inside, or the
# driver inside. The boundary net's wire is thus counted on the top's side both ways.
proc boundary_point {end name direction} {
  set previous ""
  set previous_inside 0
  foreach point [$end points] {
    set inside [string match $name/* [get_full_name [$point pin]]]
    if {$direction eq "input" && $inside && $previous ne "" && !$previous_inside} {
      return $point
    }
    if {$direction eq "output" && !$inside && $previous_inside} {
      return $previous
    }
    set previous $point
    set previous_inside $inside
  }
  return ""
}

# The setup uncertainty of a path to a register or an output port, from its required time.
proc uncertainty {end} {
  if {[$end is_latch_check] || [$end is_path_delay] || [$end is_unconstrained]} {
    error "no uncertainty can be read from a path to [get_full_name [$end pin]]"
  }
  ns [expr {[$end target_clk_arrival] + [$end crpr] - [$end margin] - [$end data_required_time]}]
}

proc input_delay {port} {
  with_output_to_variable text { report_checks -from $port -path_delay max -digits 4 }
  if {![regexp {([-0-9.]+)\s+[-0-9.]+ [v^] input external delay} $text -> delay]} {
    error "no input delay in the path from [get_full_name $port]"
  }
  return $delay
}

# Bus bits are shown as one bus.
proc port_names {pins} {
  set buses [dict create]
  foreach pin $pins {
    set name [get_name $pin]
    if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
      dict lappend buses $bus $bit
    } else {
      dict set buses $name {}
    }
  }
  set names {}
  dict for {bus bits} $buses {
    if {[llength $bits]} {
      lappend names "$bus\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\]"
    } else {
      lappend names $bus
    }
  }
  return $names
}

set out [open $figures_file w]
puts $out [list mode $mode]
foreach clock {clk hclk} {
  set period($clock) [get_property [get_clocks $clock] period]
  set mean($clock) [mean_clock_arrival $clock]
  puts $out [list clock $clock $period($clock) $mean($clock)]
}

# ENGINE PORTS
# The top's use of an input is the latest arrival at the engine's first load pin, counted from the
# mean clk arrival. For an output it is the time from the engine's driver to the top's register or
# port, its setup or output delay included, counted to the mean arrival one period later. The
# engine's own timing is charged the clock uncertainty, so it is left out here.
proc group_pins {name pattern direction} {
  set pins {}
  foreach pin [get_pins $name/* -filter "direction == $direction"] {
    if {[string match $pattern [get_name $pin]]} {
      lappend pins $pin
    }
  }
  return $pins
}

foreach pattern [dict keys $shares] {
  foreach direction {input output} share [dict get $shares $pattern] {
    set pins [group_pins [lindex $instances 0] $pattern $direction]
    if {[llength $pins]} {
      puts $out [list ports $pattern $direction $share [port_names $pins]]
    }
  }
}

foreach name $instances {
  foreach pattern [dict keys $shares] {
    foreach direction {input output} share [dict get $shares $pattern] {
      set pins [group_pins $name $pattern $direction]
      if {![llength $pins]} continue
      set budget [expr {$share / 100.0 * $period(clk)}]
      set worst ""
      foreach pin $pins {
        set end [worst_end [list -through $pin]]
        if {$end eq ""} continue
        set point [boundary_point $end $name $direction]
        if {$point eq ""} {
          fail "the worst path through [get_full_name $pin] does not cross it"
          continue
        }
        if {$direction eq "input"} {
          set use [expr {[ns [$point arrival]] - $mean(clk)}]
        } else {
          set use [expr {$period(clk) + $mean(clk) - [uncertainty $end] - [ns [$point required]]}]
        }
        if {$worst eq "" || $use > [lindex $worst 0]} {
          set worst [list $use [get_name $pin]]
        }
      }
      if {$worst eq ""} {
        fail "no timed path through the $direction ports $pattern of $name"
        continue
      }
      lassign $worst use port
      puts $out [list engine $name $pattern $direction $budget $use [expr {$budget - $use}] $port]
    }
  }
}

# TOP PORTS
# Here the top is the inside, which the constraints charge the clock uncertainty. The use of an
# input runs from the port to the register, setup and uncertainty included, counted from the mean
# arrival one period before the capture. The use of an output is its arrival at the port after the
# mean arrival, plus the uncertainty. Each group's budget is the constraints' input or output
# delay, which must be the same on all its ports. They are measured where BUDGET_TOP_PORTS is 1.
set top_groups {
  cin_*  {cin_*}           clk
  dout_* {dout_*}          clk
  AHB    {ahb_* hresetn}   hclk
}
if {!$top_ports} {
  set top_groups {}
}
foreach {label patterns clock} $top_groups {
  foreach direction {input output} {
    set worst ""
    set budgets {}
    foreach port [get_ports $patterns -filter "direction == $direction"] {
      if {$direction eq "input"} {
        set end [worst_end [list -from $port]]
        if {$end eq ""} continue
        set use [expr {$period($clock) + $mean($clock) - [ns [[lindex [$end points] 0] required]]}]
        set budget [input_delay $port]
      } else {
        set end [worst_end [list -to $port]]
        if {$end eq ""} continue
        if {![$end is_output_delay]} {
          fail "the worst path to [get_full_name $port] ends at no output delay"
          continue
        }
        set use [expr {[ns [[lindex [$end points] end] arrival]] - $mean($clock) + [uncertainty $end]}]
        set budget [ns [$end margin]]
      }
      lappend budgets [format %.4f $budget]
      if {$worst eq "" || $use > [lindex $worst 0]} {
        set worst [list $use [get_name $port]]
      }
    }
    if {$worst eq ""} {
      fail "no timed path through the $direction ports of $label"
      continue
    }
    set budgets [lsort -unique $budgets]
    if {[llength $budgets] > 1} {
      fail "the $direction ports of $label have the budgets [join $budgets {, }] ns"
      continue
    }
    lassign $worst use port
    set inside [expr {$period($clock) - $budgets}]
    puts $out [list top $label $patterns $direction $clock $budgets $inside $use [expr {$inside - $use}] $port]
  }
}
close $out

foreach failure $failures {
  puts "FAIL port budgets $tag: $failure"
}
if {[llength $failures]} {
  file delete $figures_file
  exit 1
}
puts "port budgets $tag: figures in $figures_file"
