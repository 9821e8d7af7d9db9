source [file join [file dirname [info script]] flat_design.tcl]

set side [setting LIBERTY_SIDE]
set corner [setting LIBERTY_CORNER]
set figures_file [setting LIBERTY_FIGURES]
set tag "$side $corner"

# DESIGN
# The model side places the Liberty cell once under a module with the top's own ports, taken from
# the top's netlist, so that both sides answer to the same port names.
if {$side eq "model"} {
  set top [setting LIBERTY_TOP]
  set ports {}
  set declarations {}
  set netlist [open [setting LIBERTY_PORTS_FROM]]
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
      lappend ports $name
      lappend declarations "  $direction $range$name;"
    } elseif {[llength $ports] && [string trim $line] ne ""} {
      break
    }
  }
  close $netlist
  if {![llength $ports]} {
    puts "FAIL liberty check $tag: no port declarations in [setting LIBERTY_PORTS_FROM]"
    exit 1
  }
  set wrapper [file rootname $figures_file].v
  set out [open $wrapper w]
  puts $out "module ${top}_model ([join $ports {, }]);"
  puts $out [join $declarations \n]
  puts $out "  $top u_model ([join [lmap name $ports { string cat .$name ( $name ) }] {, }]);"
  puts $out endmodule
  close $out
  read_liberty [setting LIBERTY_FILE]
  read_verilog $wrapper
  link_design ${top}_model
} elseif {$side eq "flat"} {
  link_flat_design
  read_wires
} else {
  puts "FAIL liberty check: LIBERTY_SIDE is '$side', neither model nor flat"
  exit 1
}

# CONSTRAINTS
# The constraints that the view was written from, read before the tree counts as built so that the
# port delays refer to the clock at its port. Uncertainty is taken off and every port delay is set
# to zero against one clock at a time below, so that each figure is the arc itself.
set ::scan_en_free 1
read_sdc [setting LIBERTY_SDC]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
# The bound on rst_n (set_max_delay -ignore_clock_latency) is taken off, because a Liberty arc can
# only hold a clocked check, and the view gives rst_n one against clk. The port is then timed
# against its clock like the others.
unset_path_exceptions -setup -from [all_inputs]
if {$side eq "flat"} {
  read_wires
}

# MEASUREMENT
proc port_ends {delay args} {
  find_timing_paths {*}$args -path_delay $delay -group_path_count 1 -endpoint_path_count 1
}

proc launch_clock {end} {
  lindex [[$end path] tag] 3
}

# A port that feeds a transparent latch lends it time, and the latch lends it on to the paths
# behind it. Its setup figure is then found from the latest input delay that every path from the
# port and from those latches still meets, by bisection, since the slack is only piecewise linear.
proc setup_through_latches {port clock period ends} {
  set latches {}
  foreach end $ends {
    if {[$end is_latch_check]} {
      lappend latches [[$end pin] instance]
    }
  }
  set low [expr {-$period}]
  set high [expr {2 * $period}]
  if {![meets_setup $port $clock $latches $low]} {
    return ""
  }
  while {$high - $low > 1e-4} {
    set middle [expr {($low + $high) / 2}]
    if {[meets_setup $port $clock $latches $middle]} {
      set low $middle
    } else {
      set high $middle
    }
  }
  set_input_delay 0 -clock $clock $port
  expr {$period - $low}
}

proc meets_setup {port clock latches delay} {
  set_input_delay $delay -clock $clock $port
  set ends [port_ends max -from $port -to $clock]
  if {[llength $latches]} {
    lappend ends {*}[port_ends max -from $latches -to $clock]
  }
  foreach end $ends {
    if {[launch_clock $end] eq [get_name $clock] && [ns [$end slack]] < -1e-4} {
      return 0
    }
  }
  return 1
}

# With a zero port delay, a setup figure is the capture edge less the slack, a hold figure the
# negated slack less the capture edge, and an output's arrival counts from its launching edge.
set figures [dict create]
proc keep {port kind clock value} {
  dict set ::figures [list [get_full_name $port] $kind $clock] $value
}

set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]
  lassign [lmap edge [$clock waveform] { ns $edge }] rise fall
  set_input_delay 0 -clock $clock $inputs
  set_output_delay 0 -clock $clock $outputs

  foreach port $inputs {
    set ends [lmap end [port_ends max -from $port -to $clock] {
      if {[launch_clock $end] ne $name} continue
      set end
    }]
    set latched [lsearch -exact [lmap end $ends { $end is_latch_check }] 1]
    if {$latched >= 0} {
      set setup [setup_through_latches $port $clock $period $ends]
      if {$setup eq ""} {
        fail "[get_full_name $port] fails setup against $name at any input delay"
      } else {
        keep $port setup $name $setup
      }
    } elseif {[llength $ends]} {
      keep $port setup $name [tcl::mathfunc::max {*}[lmap end $ends { expr {[ns [$end target_clk_time]] - [ns [$end slack]]} }]]
    }
    set ends [lmap end [port_ends min -from $port -to $clock] {
      if {[launch_clock $end] ne $name} continue
      set end
    }]
    if {[llength $ends]} {
      keep $port hold $name [tcl::mathfunc::max {*}[lmap end $ends { expr {-[ns [$end slack]] - [ns [$end target_clk_time]]} }]]
    }
  }

  foreach port $outputs {
    foreach {delay kind pick} {max late max min early min} {
      set arrivals {}
      foreach end [port_ends $delay -from $clock -to $port] {
        set launch [expr {[lindex [[$end path] tag] 4] eq "v" ? $fall : $rise}]
        lappend arrivals [expr {[ns [$end data_arrival_time]] - $launch}]
      }
      if {[llength $arrivals]} {
        keep $port $kind $name [tcl::mathfunc::$pick {*}$arrivals]
      }
    }
  }
}

set out [open $figures_file w]
dict for {key value} $figures {
  puts $out [format "%s %.4f" [join $key] $value]
}
close $out
puts "liberty check $tag: [dict size $figures] figures in $figures_file"

if {$side eq "model"} {
  foreach failure $failures {
    puts "FAIL liberty check $tag: $failure"
  }
  exit [expr {[llength $failures] > 0}]
}

# COMPARISON
# The Liberty passes where every figure agrees with flat timing within the larger of a share of
# the flat figure and a fixed time, and where neither side has a figure that the other lacks.
lassign [setting LIBERTY_TOLERANCE] percent fixed
set model [dict create]
set model_file [setting LIBERTY_MODEL_FIGURES]
if {[catch {open $model_file} in]} {
  puts "FAIL liberty check $corner: no model figures in $model_file"
  exit 1
}
while {[gets $in line] >= 0} {
  if {[llength $line] != 4 || ![string is double -strict [lindex $line 3]]} {
    puts "FAIL liberty check $corner: unparsed line '$line' in $model_file"
    exit 1
  }
  dict set model [lrange $line 0 2] [lindex $line 3]
}
close $in

set rows {}
set worst [dict create]
foreach key [lsort -unique [concat [dict keys $model] [dict keys $figures]]] {
  lassign $key port kind clock
  if {![dict exists $model $key]} {
    fail [format "%s %s %s: flat timing gives %.3f ns, the Liberty has no arc" $port $kind $clock [dict get $figures $key]]
    continue
  }
  if {![dict exists $figures $key]} {
    fail [format "%s %s %s: the Liberty gives %.3f ns, flat timing has no path" $port $kind $clock [dict get $model $key]]
    continue
  }
  set liberty [dict get $model $key]
  set flat [dict get $figures $key]
  set difference [expr {$liberty - $flat}]
  set limit [expr {max($percent / 100.0 * abs($flat), $fixed)}]
  lappend rows [format "%-16s %-6s %-5s %9.4f %9.4f %+9.4f %7.4f" $port $kind $clock $liberty $flat $difference $limit]
  if {abs($difference) > $limit} {
    fail [format "%s %s %s: Liberty %.3f ns, flat %.3f ns, difference %+.3f ns over its limit of %.3f ns" $port $kind \
      $clock $liberty $flat $difference $limit]
  }
  if {![dict exists $worst $kind] || abs($difference) > abs([lindex [dict get $worst $kind] 0])} {
    dict set worst $kind [list $difference "$port ($clock)"]
  }
}

set summary {}
foreach kind {setup hold late early} {
  if {[dict exists $worst $kind]} {
    lassign [dict get $worst $kind] difference where
    lappend summary [format "%s %+.3f ns at %s" $kind $difference $where]
  }
}
set report [open [setting LIBERTY_REPORT] w]
puts $report "Liberty against flat timing, corner $corner, limit ${percent}% or $fixed ns"
puts $report "worst differences: [join $summary {, }]\n"
puts $report [format "%-16s %-6s %-5s %9s %9s %9s %7s" port figure clock Liberty flat difference limit]
puts $report [join $rows \n]
close $report

puts "liberty check $corner: [llength $rows] figures compared, worst differences [join $summary {, }]"
foreach failure $failures {
  puts "FAIL liberty check $corner: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "PASS liberty check $corner: [llength $rows] figures within ${percent}% or $fixed ns"
